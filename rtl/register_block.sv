// Core-side register block
//
// An access from the register port is taken into a command register as soon as its toggle is seen. It executes
// two cycles later, or once the angle update has ended for an ANGLE access, and is answered by flipping the
// acknowledge toggle with the read data held beside it. If the register port is reset while a command waits,
// the command still executes but sends no acknowledge, so a late toggle cannot answer the port's next access.
module register_block
  import frp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        command_request,
  input  logic        port_in_reset,
  output logic        command_take,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,
  output logic        irq,

  output logic        enable,
  output logic        estimate,
  output logic [7:0]  integration_length,
  output logic [3:0]  estimator_shift,
  output logic [31:0] threshold,

  input  logic        idle,
  input  logic        dumping,
  input  logic [7:0]  pulses,
  input  logic        framing_error,
  input  logic        dump_done,
  input  logic        mbist_busy,

  output logic        angle_we,
  output logic [5:0]  angle_addr,
  output logic [15:0] angle_wdata,
  input  logic [15:0] angle_rdata,
  input  logic        angle_hold
);

  logic        command_valid;
  logic        command_ready;
  logic        command_respond;
  logic        command_write;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;
  logic        command_angle;
  logic        angle_hold_last;
  logic [15:0] angle_value;
  logic        execute;
  logic        write;
  logic [31:0] read_value;

  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [15:0] frame_errors;
  logic [15:0] dump_count;
  logic [15:0] block_id_low;
  logic        dump_count_read;

  // Revision 5 identity
  localparam logic [31:0] ID_VALUE = 32'h4652_0400;

  // ID: the low half from tie cells
  for (genvar index = 0; index < 16; index++) begin : block_id
    identity_bit #(
      .VALUE(ID_VALUE[index])
    ) u_bit (
      .value(block_id_low[index])
    );
  end

  assign command_take = command_request && !command_valid;
  assign command_angle = command_addr[15:6] == REG_ANGLE_BASE[15:6];

  // An ANGLE access also waits one cycle after the hold so that angle_value has seen the last update
  assign execute = command_ready && !(command_angle && (angle_hold || angle_hold_last));
  assign write = execute && command_write;

  // DUMP_COUNT clears on a read that is answered. A read that a register-port reset has cut executes
  // without an acknowledge, so it leaves the count for the host's next read.
  assign dump_count_read = execute && command_respond && !command_write && (command_addr == REG_DUMP_COUNT);

  // Command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_ready <= 1'b0;
      command_respond <= 1'b0;
      command_write <= 1'b0;
      command_addr <= '0;
      command_wdata <= '0;
      angle_hold_last <= 1'b0;
      angle_value <= '0;
    end else begin
      angle_hold_last <= angle_hold;
      angle_value <= angle_rdata;
      if (command_take) begin
        command_valid <= 1'b1;
        command_respond <= 1'b1;
        command_write <= access_write;
        command_addr <= access_addr;
        command_wdata <= access_wdata;
      end else if (execute) begin
        command_valid <= 1'b0;
        command_respond <= 1'b0;
      end else if (port_in_reset) begin
        command_respond <= 1'b0;
      end
      command_ready <= command_valid && !execute;
    end
  end

  // Acknowledge toggle, and the read data held beside it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (execute && command_respond) begin
      ack_toggle <= !ack_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (execute && command_respond) begin
      ack_rdata <= read_value;
    end
  end

  // Read
  always_comb begin
    read_value = '0;
    if (command_angle) begin
      read_value = {16'b0, angle_value};
    end else begin
      case (command_addr)
        REG_ID: read_value = {ID_VALUE[31:16], block_id_low};
        REG_CONTROL: read_value = {30'b0, estimate, enable};
        REG_STATUS: read_value = {16'b0, pulses, 5'b0, mbist_busy, dumping, idle};
        REG_INTEGRATION: read_value = {24'b0, integration_length};
        REG_ESTIMATOR: read_value = {28'b0, estimator_shift};
        REG_THRESHOLD: read_value = threshold;
        REG_FRAME_ERRORS: read_value = {16'b0, frame_errors};
        REG_IRQ_STATUS: read_value = {30'b0, irq_status};
        REG_IRQ_ENABLE: read_value = {30'b0, irq_enable};
        REG_DUMP_COUNT: read_value = {16'b0, dump_count};
        default: read_value = '0;
      endcase
    end
  end

  // Control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      estimate <= 1'b0;
      integration_length <= '0;
      estimator_shift <= '0;
      threshold <= '0;
      irq_enable <= '0;
    end else if (write && !command_angle) begin
      case (command_addr)
        REG_CONTROL: begin
          if (!mbist_busy) begin
            enable <= command_wdata[0];
          end
          estimate <= command_wdata[1];
        end
        REG_INTEGRATION: integration_length <= command_wdata[7:0];
        REG_ESTIMATOR: estimator_shift <= command_wdata[3:0];
        REG_THRESHOLD: threshold <= command_wdata;
        REG_IRQ_ENABLE: irq_enable <= command_wdata[1:0];
        default: ;
      endcase
    end
  end

  // Status counters and interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_errors <= '0;
      irq_status <= '0;
      dump_count <= '0;
      irq <= 1'b0;
    end else begin
      if (write && (command_addr == REG_FRAME_ERRORS)) begin
        frame_errors <= {15'b0, framing_error};
      end else if (framing_error && (frame_errors != 16'hFFFF)) begin
        frame_errors <= frame_errors + 16'd1;
      end

      if (write && (command_addr == REG_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~command_wdata[1:0]) | {dump_done, framing_error};
      end else begin
        irq_status <= irq_status | {dump_done, framing_error};
      end

      if (dump_count_read) begin
        dump_count <= {15'b0, dump_done};
      end else if (dump_done) begin
        dump_count <= dump_count + 16'd1;
      end

      irq <= |(irq_status & irq_enable);
    end
  end

  // Angle table port
  assign angle_addr = command_addr[5:0];
  assign angle_wdata = command_wdata[15:0];
  assign angle_we = write && command_angle;

endmodule
