// Register port front end on reg_clk
//
// A request seen on reg_req latches the access and flips the request toggle towards the core, and the core's
// acknowledge toggle returns with the read data held beside it. reg_ack then stays high until the host drops
// reg_req. If the core is seen in reset while we wait, the core has dropped the access. We then return to IDLE,
// where the held-high reg_req sends the same access again once the core is seen out of reset. Our own reset
// clears the request toggle, and the core realigns to it.
module register_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  output logic        request_toggle,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,

  input  logic        ack_request,
  input  logic        ack_blocked,
  input  logic        core_in_reset,
  output logic        ack_take,
  input  logic [31:0] ack_rdata,

  input  logic        core_irq
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } port_state_t;

  port_state_t state;
  logic request_seen;
  logic irq_sync;
  logic start;

  assign start = (state == IDLE) && request_seen && !ack_blocked;

  // Every acknowledge is consumed, and acted on only in WAIT
  assign ack_take = ack_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request_seen <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      request_toggle <= 1'b0;
    end else begin
      request_seen <= reg_req;
      if (start) begin
        request_toggle <= !request_toggle;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (core_in_reset) begin
            state <= IDLE;
          end else if (ack_request) begin
            state <= DONE;
            reg_ack <= 1'b1;
            reg_rdata <= access_write ? '0 : ack_rdata;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            reg_ack <= 1'b0;
            reg_rdata <= '0;
          end
        end
      endcase
    end
  end

  // Held access, qualified by the request toggle
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // Interrupt
  // The synchronizer's last flop drives the pin, so reg_irq is registered and no later than it must be.
  sync_cell #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_irq_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_irq),
    .q(irq_sync)
  );

  assign reg_irq = irq_sync;

endmodule
