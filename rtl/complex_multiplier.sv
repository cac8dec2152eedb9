// Complex multiplier x * conj(y) in two register stages.
// Each real product is split on the y operand into a high and a low half, and the eight partial
// products are registered first, so no 17 x 17 array sits in one stage. The second stage adds the
// halves and the cross terms, rounds half up to PRODUCT_WIDTH bits and registers the result. Each
// stage is clock-gated by the valid flag of the operands that it takes.
module complex_multiplier
  import frp_pkg::*;
#(
  parameter int PAIR_WIDTH = 2 * OPERAND_WIDTH
) (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_en,
  input  logic                            operand_valid,
  input  logic                            partial_valid,
  input  logic        [PAIR_WIDTH-1:0]    x,
  input  logic        [PAIR_WIDTH-1:0]    y,
  output logic signed [PRODUCT_WIDTH-1:0] product_real,
  output logic signed [PRODUCT_WIDTH-1:0] product_imag
);

  localparam int LOW_WIDTH = 9;
  localparam int HIGH_WIDTH = OPERAND_WIDTH - LOW_WIDTH;
  localparam int HIGH_PRODUCT_WIDTH = OPERAND_WIDTH + HIGH_WIDTH;
  localparam int LOW_PRODUCT_WIDTH = OPERAND_WIDTH + LOW_WIDTH;
  localparam int FULL_WIDTH = 2 * OPERAND_WIDTH;
  localparam int HIGH_KEPT_WIDTH = HIGH_PRODUCT_WIDTH - 1;
  localparam int PARTIAL_WIDTH = 4 * (HIGH_KEPT_WIDTH + LOW_PRODUCT_WIDTH);
  localparam logic signed [FULL_WIDTH-1:0] ROUND_HALF = FULL_WIDTH'(1) <<< (PRODUCT_DROP - 1);

  logic signed [OPERAND_WIDTH-1:0] x_real;
  logic signed [OPERAND_WIDTH-1:0] x_imag;
  logic signed [HIGH_WIDTH-1:0]    y_real_high;
  logic signed [HIGH_WIDTH-1:0]    y_imag_high;
  logic signed [LOW_WIDTH:0]       y_real_low;
  logic signed [LOW_WIDTH:0]       y_imag_low;

  logic signed [HIGH_KEPT_WIDTH-1:0]    real_by_real_high;
  logic signed [HIGH_KEPT_WIDTH-1:0]    imag_by_imag_high;
  logic signed [HIGH_KEPT_WIDTH-1:0]    imag_by_real_high;
  logic signed [HIGH_KEPT_WIDTH-1:0]    real_by_imag_high;
  logic signed [LOW_PRODUCT_WIDTH-1:0]  real_by_real_low;
  logic signed [LOW_PRODUCT_WIDTH-1:0]  imag_by_imag_low;
  logic signed [LOW_PRODUCT_WIDTH-1:0]  imag_by_real_low;
  logic signed [LOW_PRODUCT_WIDTH-1:0]  real_by_imag_low;
  logic signed [HIGH_PRODUCT_WIDTH-1:0] real_by_real_high_next;
  logic signed [HIGH_PRODUCT_WIDTH-1:0] imag_by_imag_high_next;
  logic signed [HIGH_PRODUCT_WIDTH-1:0] imag_by_real_high_next;
  logic signed [HIGH_PRODUCT_WIDTH-1:0] real_by_imag_high_next;
  logic signed [LOW_PRODUCT_WIDTH-1:0]  real_by_real_low_next;
  logic signed [LOW_PRODUCT_WIDTH-1:0]  imag_by_imag_low_next;
  logic signed [LOW_PRODUCT_WIDTH-1:0]  imag_by_real_low_next;
  logic signed [LOW_PRODUCT_WIDTH-1:0]  real_by_imag_low_next;

  logic signed [FULL_WIDTH-1:0]    sum_real;
  logic signed [FULL_WIDTH-1:0]    sum_imag;
  logic signed [PRODUCT_WIDTH-1:0] rounded_real;
  logic signed [PRODUCT_WIDTH-1:0] rounded_imag;

  // Operand halves
  // The low half of y is unsigned, so it carries a zero sign bit.
  assign x_real = x[PAIR_WIDTH-1:OPERAND_WIDTH];
  assign x_imag = x[OPERAND_WIDTH-1:0];
  assign y_real_high = y[PAIR_WIDTH-1:OPERAND_WIDTH+LOW_WIDTH];
  assign y_imag_high = y[OPERAND_WIDTH-1:LOW_WIDTH];
  assign y_real_low = {1'b0, y[OPERAND_WIDTH+LOW_WIDTH-1:OPERAND_WIDTH]};
  assign y_imag_low = {1'b0, y[LOW_WIDTH-1:0]};

  // Partial products
  // A high product's top bit lands on bit 33 of the sum, above the rounded result, so it is not kept.
  assign real_by_real_high_next = x_real * y_real_high;
  assign imag_by_imag_high_next = x_imag * y_imag_high;
  assign imag_by_real_high_next = x_imag * y_real_high;
  assign real_by_imag_high_next = x_real * y_imag_high;
  assign real_by_real_low_next = x_real * y_real_low;
  assign imag_by_imag_low_next = x_imag * y_imag_low;
  assign imag_by_real_low_next = x_imag * y_real_low;
  assign real_by_imag_low_next = x_real * y_imag_low;

  gated_register #(
    .WIDTH(PARTIAL_WIDTH)
  ) u_partials (
    .clk(clk),
    .reset_n(reset_n),
    .enable(operand_valid),
    .test_enable(scan_en),
    .d({real_by_real_high_next[HIGH_KEPT_WIDTH-1:0], imag_by_imag_high_next[HIGH_KEPT_WIDTH-1:0],
        imag_by_real_high_next[HIGH_KEPT_WIDTH-1:0], real_by_imag_high_next[HIGH_KEPT_WIDTH-1:0],
        real_by_real_low_next, imag_by_imag_low_next, imag_by_real_low_next, real_by_imag_low_next}),
    .q({real_by_real_high, imag_by_imag_high, imag_by_real_high, real_by_imag_high,
        real_by_real_low, imag_by_imag_low, imag_by_real_low, real_by_imag_low})
  );

  // Sums and rounding
  // The sums stay within 2^31 because |x| * |y| does, so they need no guard bit and no
  // saturation after the rounding.
  assign sum_real = (FULL_WIDTH'(real_by_real_high) <<< LOW_WIDTH) + (FULL_WIDTH'(imag_by_imag_high) <<< LOW_WIDTH)
                  + FULL_WIDTH'(real_by_real_low) + FULL_WIDTH'(imag_by_imag_low) + ROUND_HALF;
  assign sum_imag = (FULL_WIDTH'(imag_by_real_high) <<< LOW_WIDTH) - (FULL_WIDTH'(real_by_imag_high) <<< LOW_WIDTH)
                  + FULL_WIDTH'(imag_by_real_low) - FULL_WIDTH'(real_by_imag_low) + ROUND_HALF;
  assign rounded_real = PRODUCT_WIDTH'(sum_real >>> PRODUCT_DROP);
  assign rounded_imag = PRODUCT_WIDTH'(sum_imag >>> PRODUCT_DROP);

  gated_register #(
    .WIDTH(2 * PRODUCT_WIDTH)
  ) u_product (
    .clk(clk),
    .reset_n(reset_n),
    .enable(partial_valid),
    .test_enable(scan_en),
    .d({rounded_imag, rounded_real}),
    .q({product_imag, product_real})
  );

endmodule
