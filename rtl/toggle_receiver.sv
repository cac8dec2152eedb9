// Receiving half of a toggle handshake between asynchronous clocks
//
// A request is a change of the sender's toggle flop, which only the sender's own reset clears. We synchronize
// the toggle through four flops without reset and compare it with a seen copy, so a change is one request
// until it is taken. While our own domain is in reset, while the sender's domain is in reset as we see it, and
// for a few cycles after either, the seen copy follows the toggle every cycle and no request is passed on, so a
// reset on either side can neither invent nor repeat a request. With READY set we also tell the sender, through
// a chain that either reset clears at once, when our clock has run long enough after both resets for the
// realignment to be over, and the sender sends nothing until it has seen that.
module toggle_receiver #(
  parameter int SETTLE_STAGES = 4,
  parameter bit READY = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic sender_rst_n,
  input  logic toggle,
  input  logic take,
  input  logic hold,
  output logic request,
  output logic sender_in_reset,
  output logic blocked,
  output logic ready
);

  logic toggle_sync;
  logic sender_released;
  logic sender_ready;
  logic own_ready;
  logic seen;

  sync_cell_noreset #(
    .STAGES(4)
  ) u_toggle_sync (
    .clk(clk),
    .d(toggle),
    .q(toggle_sync)
  );

  // The sender's reset clears the first of three flops at once, even while our clock is stopped, so we block
  // after at most three edges, a cycle before the toggle that the reset clears can have passed its four.
  sync_cell_clear #(
    .STAGES(3)
  ) u_sender_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .clear_n(sender_rst_n),
    .d(1'b1),
    .q(sender_released)
  );

  // The sender's release, and the end of a hold, are held back a few more cycles, so the cleared toggle has
  // come through before the realignment ends. A hold keeps us blocked until the other direction's receiver
  // has told our side that it is ready, so that a toggle sent before a reset that it has not yet seen is
  // absorbed here.
  logic [SETTLE_STAGES-1:0] sender_settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sender_settle <= '0;
    end else if (!sender_released || hold) begin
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

  assign blocked = !own_ready || !sender_released || !sender_ready || hold;
  assign sender_in_reset = !sender_released;
  assign request = (toggle_sync != seen) && !blocked;

  // Seen copy, realigned while blocked
  always_ff @(posedge clk) begin
    if (blocked || take) begin
      seen <= toggle_sync;
    end
  end

  // Ready for the sender. The chain is three flops longer than the settle stages, so it rises after the
  // realignment that either reset starts is over, even if our clock was stopped while the reset came.
  if (READY) begin : g_ready
    logic ready_clear_n;

    assign ready_clear_n = rst_n && sender_rst_n;

    sync_cell #(
      .STAGES(SETTLE_STAGES + 3),
      .RESET_VALUE(1'b0)
    ) u_ready (
      .clk(clk),
      .rst_n(ready_clear_n),
      .d(1'b1),
      .q(ready)
    );
  end else begin : g_no_ready
    assign ready = 1'b1;
  end

endmodule
