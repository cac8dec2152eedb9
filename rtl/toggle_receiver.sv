// Receiving half of a toggle handshake between asynchronous clocks
//
// A request is a change of the sender's toggle flop, which only the sender's own reset clears. We synchronize
// the toggle through three flops without reset and compare it with a seen copy, so a change is one request
// until it is taken. While our own domain is in reset, while the sender's domain is in reset as seen through a
// two-stage synchronizer, and for a few cycles after either, the seen copy follows the toggle every cycle and
// no request is passed on, so a reset on either side can neither invent nor repeat a request.
module toggle_receiver #(
  parameter int SETTLE_STAGES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic sender_rst_n,
  input  logic toggle,
  input  logic take,
  output logic request,
  output logic sender_in_reset,
  output logic blocked
);

  logic toggle_sync;
  logic sender_released;
  logic sender_ready;
  logic own_ready;
  logic seen;

  // The toggle passes three flops and the sender's reset only two. A toggle that the sender's reset clears
  // therefore arrives no earlier than the reset and is realigned, and a toggle made after the sender's
  // release arrives after the realignment has stopped.
  sync_cell_noreset #(
    .STAGES(3)
  ) u_toggle_sync (
    .clk(clk),
    .d(toggle),
    .q(toggle_sync)
  );

  sync_cell #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_sender_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(sender_rst_n),
    .q(sender_released)
  );

  // The sender's release is held back a few more cycles. A reset that our clock samples only once would
  // otherwise end the realignment before the cleared toggle has come through.
  logic [SETTLE_STAGES-1:0] sender_settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sender_settle <= '0;
    end else if (!sender_released) begin
      sender_settle <= '0;
    end else begin
      sender_settle <= {sender_settle[SETTLE_STAGES-2:0], 1'b1};
    end
  end

  assign sender_ready = sender_settle[SETTLE_STAGES-1];

  // Our own release is held back a few more cycles, so a toggle that the sender made just before it saw
  // our reset is absorbed rather than taken as the answer to a later request.
  sync_cell #(
    .STAGES(SETTLE_STAGES),
    .RESET_VALUE(1'b0)
  ) u_settle (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(own_ready)
  );

  assign blocked = !own_ready || !sender_ready;
  assign sender_in_reset = !sender_released;
  assign request = (toggle_sync != seen) && !blocked;

  // Seen copy, realigned while blocked
  always_ff @(posedge clk) begin
    if (blocked || take) begin
      seen <= toggle_sync;
    end
  end

endmodule
