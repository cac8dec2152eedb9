// Lag sequencer of the partition.
// A pair accepted at the pins starts a frame in which the lanes issue one lag per cycle, lag 0
// first. The frame's lag, gate and first flag then travel three stages to retire, where the lanes
// form the sum and schedule its write-back. Between frames the phase holds at the last lag, so the
// window taps and the lanes' operands hold too, and a pair off a frame boundary shows as a pair
// arriving in any phase but the last.
module lag_sequencer
  import frp_pkg::*;
#(
  parameter int LAG_BITS = $clog2(LAGS_PER_LANE)
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                pair_valid,
  input  logic [5:0]          pair_gate,
  input  logic                pair_first,
  output logic                issue_valid,
  output logic [LAG_BITS-1:0] issue_lag,
  output logic [5:0]          issue_gate,
  output logic                issue_first,
  output logic                operand_valid,
  output logic                partial_valid,
  output logic                retire_valid,
  output logic [LAG_BITS-1:0] retire_lag,
  output logic [5:0]          retire_gate,
  output logic                retire_first
);

  localparam logic [LAG_BITS-1:0] LAST_LAG = LAG_BITS'(LAGS_PER_LANE - 1);
  localparam int RETIRE_STAGES = 3;

  logic                frame_active;
  logic [LAG_BITS-1:0] phase;
  logic [5:0]          frame_gate;
  logic                frame_first;
  logic                last_lag;

  logic                stage_valid [RETIRE_STAGES];
  logic [LAG_BITS-1:0] stage_lag [RETIRE_STAGES];
  logic [5:0]          stage_gate [RETIRE_STAGES];
  logic                stage_first [RETIRE_STAGES];

  assign last_lag = phase == LAST_LAG;

  // Frame phase and issue
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_active <= 1'b0;
      phase <= LAST_LAG;
      frame_gate <= '0;
      frame_first <= 1'b0;
    end else begin
      if (pair_valid) begin
        frame_active <= 1'b1;
        frame_gate <= pair_gate;
        frame_first <= pair_first;
      end else if (last_lag) begin
        frame_active <= 1'b0;
      end
      if (pair_valid) begin
        phase <= '0;
      end else if (!last_lag) begin
        phase <= phase + 1'b1;
      end
    end
  end

  assign issue_valid = frame_active;
  assign issue_lag = phase;
  assign issue_gate = frame_gate;
  assign issue_first = frame_first;

  // Issue to retire
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int stage = 0; stage < RETIRE_STAGES; stage++) begin
        stage_valid[stage] <= 1'b0;
        stage_lag[stage] <= '0;
        stage_gate[stage] <= '0;
        stage_first[stage] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= frame_active;
      stage_lag[0] <= phase;
      stage_gate[0] <= frame_gate;
      stage_first[0] <= frame_first;
      for (int stage = 1; stage < RETIRE_STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_lag[stage] <= stage_lag[stage-1];
        stage_gate[stage] <= stage_gate[stage-1];
        stage_first[stage] <= stage_first[stage-1];
      end
    end
  end

  assign operand_valid = stage_valid[0];
  assign partial_valid = stage_valid[1];
  assign retire_valid = stage_valid[RETIRE_STAGES-1];
  assign retire_lag = stage_lag[RETIRE_STAGES-1];
  assign retire_gate = stage_gate[RETIRE_STAGES-1];
  assign retire_first = stage_first[RETIRE_STAGES-1];

  // Pairs only on frame boundaries
  always_ff @(posedge clk) begin
    if (reset_n) begin
      frame_boundary: assert (!pair_valid || last_lag);
    end
  end

endmodule
