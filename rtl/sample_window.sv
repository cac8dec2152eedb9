// Operand window of the partition.
// The window holds the last LAGS y samples, newest first, and is cleared when a pair for gate 0
// arrives, so lags that reach back before the pulse read zero. Each lane picks y[g-k] for the
// lag being issued, and x of the frame is held beside it for the multipliers. The operand registers
// load only while a frame issues, so the multipliers see no change between frames.
module sample_window
  import frp_pkg::*;
#(
  parameter int LAG_BITS = $clog2(LAGS_PER_LANE),
  parameter int PAIR_WIDTH = 2 * OPERAND_WIDTH
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  pair_valid,
  input  logic [5:0]            pair_gate,
  input  logic [PAIR_WIDTH-1:0] pair_x,
  input  logic [PAIR_WIDTH-1:0] pair_y,
  input  logic                  issue_valid,
  input  logic [LAG_BITS-1:0]   issue_lag,
  output logic [PAIR_WIDTH-1:0] x_operand,
  output logic [PAIR_WIDTH-1:0] y_operand [LANES]
);

  logic [PAIR_WIDTH-1:0] sample [LAGS];
  logic [PAIR_WIDTH-1:0] shifted [LAGS];
  logic [LAGS*PAIR_WIDTH-1:0] window_next;
  logic [LAGS*PAIR_WIDTH-1:0] window;
  logic [PAIR_WIDTH-1:0] frame_x;
  logic [PAIR_WIDTH-1:0] lane_sample [LANES];
  logic                  clear;

  assign clear = pair_gate == 6'd0;

  // Shift in the new y
  // The window and x load only with a pair, so their clock is gated by the pair's valid flag.
  always_comb begin
    shifted[0] = pair_y;
    for (int lag = 1; lag < LAGS; lag++) begin
      shifted[lag] = clear ? '0 : sample[lag-1];
    end
  end

  // One register of the whole window and x, so that its gates open eight flops each
  gated_register #(
    .WIDTH((LAGS + 1) * PAIR_WIDTH)
  ) u_samples (
    .clk(clk),
    .reset_n(reset_n),
    .enable(pair_valid),
    .test_enable(scan_en),
    .d({pair_x, window_next}),
    .q({frame_x, window})
  );

  for (genvar lag = 0; lag < LAGS; lag++) begin : g_sample
    assign window_next[lag * PAIR_WIDTH +: PAIR_WIDTH] = shifted[lag];
    assign sample[lag] = window[lag * PAIR_WIDTH +: PAIR_WIDTH];
  end

  // Lane pick
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sample[lane] = '0;
      for (int lag = 0; lag < LAGS_PER_LANE; lag++) begin
        if (issue_lag == LAG_BITS'(lag)) begin
          lane_sample[lane] = sample[lane * LAGS_PER_LANE + lag];
        end
      end
    end
  end

  // Operand registers
  // x is the same for every lag of a frame, so it loads with lag 0 only.
  gated_register #(
    .WIDTH(PAIR_WIDTH)
  ) u_x_operand (
    .clk(clk),
    .reset_n(reset_n),
    .enable(issue_valid && issue_lag == '0),
    .test_enable(scan_en),
    .d(frame_x),
    .q(x_operand)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    gated_register #(
      .WIDTH(PAIR_WIDTH)
    ) u_y_operand (
      .clk(clk),
      .reset_n(reset_n),
      .enable(issue_valid),
      .test_enable(scan_en),
      .d(lane_sample[lane]),
      .q(y_operand[lane])
    );
  end

endmodule
