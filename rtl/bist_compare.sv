// MBIST compare of the partition.
// A compare read sampled at the pins is followed through the macro read and its rdata register,
// with the expected background bit and the selected macros carried alongside. A mismatch sets the
// macro's sticky fail flag, and a clear sampled at the pins takes the same path, so it clears
// only compares sampled before it.
module bist_compare
  import frp_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [MACROS-1:0]     bist_enable,
  input  logic                  bist_men,
  input  logic                  bist_ren,
  input  logic                  bist_compare,
  input  logic                  bist_data,
  input  logic                  bist_clear,
  input  logic [WORD_WIDTH-1:0] read_data [MACROS],
  output logic [MACROS-1:0]     bist_fail
);

  logic [MACROS-1:0] check_read;
  logic [MACROS-1:0] check_data;
  logic              expected_read;
  logic              expected_data;
  logic              clear_read;
  logic              clear_data;
  logic [MACROS-1:0] mismatch;
  logic [MACROS-1:0] fail_flag;

  // Compare pipeline
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      check_read <= '0;
      check_data <= '0;
      expected_read <= 1'b0;
      expected_data <= 1'b0;
      clear_read <= 1'b0;
      clear_data <= 1'b0;
    end else begin
      check_read <= bist_enable & {MACROS{bist_men & bist_ren & bist_compare}};
      check_data <= check_read;
      expected_read <= bist_data;
      expected_data <= expected_read;
      clear_read <= bist_clear;
      clear_data <= clear_read;
    end
  end

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      mismatch[macro] = check_data[macro] & (|(read_data[macro] ^ {WORD_WIDTH{expected_data}}));
    end
  end

  // Sticky flags
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fail_flag <= '0;
      bist_fail <= '0;
    end else begin
      fail_flag <= (clear_data ? '0 : fail_flag) | mismatch;
      bist_fail <= fail_flag;
    end
  end

endmodule
