// Right-sample derotation by CORDIC rotation with gain correction
//
// The right sample is turned by +angle (angle x 2pi / 65536). The two top bits of the angle pre-rotate it
// by a multiple of 90 degrees, and fourteen micro-rotations with four guard bits turn it by the rest,
// two per stage. A constant multiply then removes the CORDIC gain and the guard bits, rounding half up.
// The left sample, the gate and the first flag travel alongside, so a pair offered in cycle n leaves in
// cycle n + DEROTATOR_LATENCY.
module derotator
  import frp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         in_valid,
  input  logic [5:0]                   in_gate,
  input  logic                         in_first,
  input  logic [2*SAMPLE_WIDTH-1:0]    in_left,
  input  logic [2*SAMPLE_WIDTH-1:0]    in_right,
  input  logic [ANGLE_WIDTH-1:0]       in_angle,
  output logic                         out_valid,
  output logic [5:0]                   out_gate,
  output logic                         out_first,
  output logic [2*OPERAND_WIDTH-1:0]   out_left,
  output logic [2*OPERAND_WIDTH-1:0]   out_right,
  input  logic                         scan_en
);

  // Pre-rotated samples carry 4 guard bits. With the CORDIC gain of 1.647 a component stays
  // below 32768 * sqrt(2) * 16 * 1.647 = 1,221,000, inside 22 bits. The residual angle stays
  // inside 14 bits signed once the first 45-degree step has been taken.
  localparam int GUARD_BITS = 4;
  localparam int WORK_WIDTH = 22;
  localparam int RESIDUE_WIDTH = 14;
  localparam int STEPS = 14;
  localparam int STAGES = 8;
  localparam int PRODUCT_WIDTH_FULL = 39;

  // round(atan(2^-k) / 2pi * 65536) for steps 1 to 12. Step 0 (8192) is a bit inversion below,
  // and the residue after the last step is never used.
  localparam logic signed [RESIDUE_WIDTH-1:0] ATAN_ROT [1:STEPS-2] = '{
    14'sd4836, 14'sd2555, 14'sd1297, 14'sd651, 14'sd326, 14'sd163,
    14'sd81, 14'sd41, 14'sd20, 14'sd10, 14'sd5, 14'sd3
  };

  // round(65536 / K14), K14 the gain of fourteen micro-rotations
  localparam logic signed [PRODUCT_WIDTH_FULL-1:0] GAIN_CORRECTION = 39'sd39797;
  localparam logic signed [PRODUCT_WIDTH_FULL-1:0] ROUND_HALF = 39'sd524288;

  typedef struct packed {
    logic signed [WORK_WIDTH-1:0]    x;
    logic signed [WORK_WIDTH-1:0]    y;
    logic signed [RESIDUE_WIDTH-1:0] z;
  } rotation_t;

  function automatic rotation_t micro_rotate(rotation_t value, int step);
    rotation_t result;
    if (value.z >= 0) begin
      result.x = value.x - (value.y >>> step);
      result.y = value.y + (value.x >>> step);
      result.z = value.z - ATAN_ROT[step];
    end else begin
      result.x = value.x + (value.y >>> step);
      result.y = value.y - (value.x >>> step);
      result.z = value.z + ATAN_ROT[step];
    end
    return result;
  endfunction

  // Gate, first flag and left sample, carried beside the rotation
  typedef struct packed {
    logic [5:0]                gate;
    logic                      first;
    logic [2*SAMPLE_WIDTH-1:0] left;
  } alongside_t;

  // Entry register
  logic                        entry_valid;
  logic [5:0]                  entry_gate;
  logic                        entry_first;
  logic [2*SAMPLE_WIDTH-1:0]   entry_left;
  logic [2*SAMPLE_WIDTH-1:0]   entry_right;
  logic [ANGLE_WIDTH-1:0]      entry_angle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= in_valid;
    end
  end

  // Each stage's registers open only in the cycle before its valid flag rises, so they hold between pairs
  gated_register #(
    .WIDTH(6 + 1 + 4 * SAMPLE_WIDTH + ANGLE_WIDTH)
  ) u_entry (
    .clk(clk),
    .reset_n(1'b1),
    .enable(in_valid),
    .test_enable(scan_en),
    .d({in_gate, in_first, in_left, in_right, in_angle}),
    .q({entry_gate, entry_first, entry_left, entry_right, entry_angle})
  );

  // Quadrant pre-rotation
  logic signed [SAMPLE_WIDTH:0] right_i;
  logic signed [SAMPLE_WIDTH:0] right_q;
  logic signed [SAMPLE_WIDTH:0] quadrant_x;
  logic signed [SAMPLE_WIDTH:0] quadrant_y;

  assign right_i = {entry_right[2*SAMPLE_WIDTH-1], entry_right[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH]};
  assign right_q = {entry_right[SAMPLE_WIDTH-1], entry_right[SAMPLE_WIDTH-1:0]};

  always_comb begin
    unique case (entry_angle[15:14])
      2'd0: begin
        quadrant_x = right_i;
        quadrant_y = right_q;
      end
      2'd1: begin
        quadrant_x = -right_q;
        quadrant_y = right_i;
      end
      2'd2: begin
        quadrant_x = -right_i;
        quadrant_y = -right_q;
      end
      default: begin
        quadrant_x = right_q;
        quadrant_y = -right_i;
      end
    endcase
  end

  // First stage: steps 0 and 1
  // Step 0 always turns by +45 degrees because the residue is never negative, so the residue
  // after it is the 14-bit residue with its top bit inverted.
  logic signed [WORK_WIDTH-1:0] guarded_x;
  logic signed [WORK_WIDTH-1:0] guarded_y;
  rotation_t step_zero;
  rotation_t stage_one;

  assign guarded_x = WORK_WIDTH'(quadrant_x) <<< GUARD_BITS;
  assign guarded_y = WORK_WIDTH'(quadrant_y) <<< GUARD_BITS;

  always_comb begin
    step_zero.x = guarded_x - guarded_y;
    step_zero.y = guarded_y + guarded_x;
    step_zero.z = {~entry_angle[13], entry_angle[12:0]};
    stage_one = micro_rotate(step_zero, 1);
  end

  // Rotation stages
  rotation_t  stage [1:STAGES-2];
  rotation_t  stage_next [1:STAGES-2];
  alongside_t alongside [1:STAGES];
  alongside_t alongside_next [1:STAGES];
  logic       stage_open [1:STAGES];
  logic       stage_valid [1:STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 1; index <= STAGES; index++) begin
        stage_valid[index] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= entry_valid;
      for (int index = 2; index <= STAGES; index++) begin
        stage_valid[index] <= stage_valid[index-1];
      end
    end
  end

  assign stage_open[1] = entry_valid;
  assign stage_next[1] = stage_one;
  assign alongside_next[1] = '{gate: entry_gate, first: entry_first, left: entry_left};

  for (genvar index = 2; index <= STAGES; index++) begin : g_link
    assign stage_open[index] = stage_valid[index-1];
    assign alongside_next[index] = alongside[index-1];
  end

  for (genvar index = 2; index < STAGES - 1; index++) begin : g_rotate
    assign stage_next[index] = micro_rotate(micro_rotate(stage[index-1], 2 * index - 2), 2 * index - 1);
  end

  for (genvar index = 1; index < STAGES - 1; index++) begin : g_stage
    gated_register #(
      .WIDTH($bits(rotation_t) + $bits(alongside_t))
    ) u_stage (
      .clk(clk),
      .reset_n(1'b1),
      .enable(stage_open[index]),
      .test_enable(scan_en),
      .d({stage_next[index], alongside_next[index]}),
      .q({stage[index], alongside[index]})
    );
  end

  // Last stage: steps 12 and 13, without the residue
  rotation_t                    step_twelve;
  logic signed [WORK_WIDTH-1:0] final_x;
  logic signed [WORK_WIDTH-1:0] final_y;
  logic signed [WORK_WIDTH-1:0] final_x_next;
  logic signed [WORK_WIDTH-1:0] final_y_next;

  assign step_twelve = micro_rotate(stage[STAGES-2], STEPS - 2);

  always_comb begin
    if (step_twelve.z >= 0) begin
      final_x_next = step_twelve.x - (step_twelve.y >>> (STEPS - 1));
      final_y_next = step_twelve.y + (step_twelve.x >>> (STEPS - 1));
    end else begin
      final_x_next = step_twelve.x + (step_twelve.y >>> (STEPS - 1));
      final_y_next = step_twelve.y - (step_twelve.x >>> (STEPS - 1));
    end
  end

  gated_register #(
    .WIDTH(2 * WORK_WIDTH + $bits(alongside_t))
  ) u_final (
    .clk(clk),
    .reset_n(1'b1),
    .enable(stage_open[STAGES-1]),
    .test_enable(scan_en),
    .d({final_x_next, final_y_next, alongside_next[STAGES-1]}),
    .q({final_x, final_y, alongside[STAGES-1]})
  );

  // Gain correction
  // The product is below 2^36, and the rounded result below 2^16 in magnitude.
  logic signed [OPERAND_WIDTH-1:0] corrected_x;
  logic signed [OPERAND_WIDTH-1:0] corrected_y;

  assign corrected_x = OPERAND_WIDTH'((PRODUCT_WIDTH_FULL'(final_x) * GAIN_CORRECTION + ROUND_HALF) >>> 20);
  assign corrected_y = OPERAND_WIDTH'((PRODUCT_WIDTH_FULL'(final_y) * GAIN_CORRECTION + ROUND_HALF) >>> 20);

  logic [2*OPERAND_WIDTH-1:0] right_out;

  gated_register #(
    .WIDTH(2 * OPERAND_WIDTH + $bits(alongside_t))
  ) u_output (
    .clk(clk),
    .reset_n(1'b1),
    .enable(stage_open[STAGES]),
    .test_enable(scan_en),
    .d({corrected_x, corrected_y, alongside_next[STAGES]}),
    .q({right_out, alongside[STAGES]})
  );

  // The left sample is carried as 16-bit parts and widened to operands here
  logic [2*SAMPLE_WIDTH-1:0] left_out;

  assign left_out = alongside[STAGES].left;

  assign out_valid = stage_valid[STAGES];
  assign out_gate = alongside[STAGES].gate;
  assign out_first = alongside[STAGES].first;
  assign out_left = {left_out[31], left_out[31:16], left_out[15], left_out[15:0]};
  assign out_right = right_out;

endmodule
