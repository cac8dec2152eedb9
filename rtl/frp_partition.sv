// Lag partition of Mankato-FRP.
// Pairs arrive on frame boundaries and enter the operand window. LANES lanes then form one
// complex lag product each per cycle and accumulate it into their own macros. The dump read and
// MBIST reach the same macros, through the functional pins and each macro's BIST port.
module frp_partition
  import frp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic [5:0]                  in_gate,
  input  logic                        in_first,
  input  logic [2*OPERAND_WIDTH-1:0]  in_x,
  input  logic [2*OPERAND_WIDTH-1:0]  in_y,
  input  logic                        rd_en,
  input  logic [10:0]                 rd_addr,
  output logic [WORD_WIDTH-1:0]       rd_data,
  input  logic                        bist_en,
  input  logic [MACROS-1:0]           bist_select,
  input  logic                        bist_men,
  input  logic                        bist_wen,
  input  logic                        bist_ren,
  input  logic [7:0]                  bist_addr,
  input  logic                        bist_data,
  input  logic                        bist_compare,
  input  logic                        bist_clear,
  output logic [MACROS-1:0]           bist_fail,
  input  logic                        test_mode,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                  scan_out
);

  localparam int LAG_BITS = $clog2(LAGS_PER_LANE);
  localparam int PAIR_WIDTH = 2 * OPERAND_WIDTH;

  logic reset_n;

  logic                  valid_pin;
  logic [5:0]            gate_pin;
  logic                  first_pin;
  logic [PAIR_WIDTH-1:0] x_pin;
  logic [PAIR_WIDTH-1:0] y_pin;
  logic                  rd_en_pin;
  logic [10:0]           rd_addr_pin;
  logic [MACROS-1:0]     bist_enable_pin;
  logic                  bist_men_pin;
  logic                  bist_wen_pin;
  logic                  bist_ren_pin;
  logic [7:0]            bist_addr_pin;
  logic                  bist_data_pin;
  logic                  bist_compare_pin;
  logic                  bist_clear_pin;

  logic                  issue_valid;
  logic [LAG_BITS-1:0]   issue_lag;
  logic [5:0]            issue_gate;
  logic                  issue_first;
  logic                  operand_valid;
  logic                  partial_valid;
  logic                  retire_valid;
  logic [LAG_BITS-1:0]   retire_lag;
  logic [5:0]            retire_gate;
  logic                  retire_first;

  logic [PAIR_WIDTH-1:0] x_operand;
  logic [PAIR_WIDTH-1:0] y_operand [LANES];
  logic [MACROS-1:0]     dump_read;
  logic [7:0]            dump_address;
  logic [WORD_WIDTH-1:0] read_data [MACROS];

  // Chains are stitched after placement
  assign scan_out = '0;

  partition_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reset_n(reset_n)
  );

  // Pin registers
  // Each macro's BIST_EN comes from its own pin register of bist_en & bist_select, so it
  // changes at the same edge as the BIST controls.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_pin <= 1'b0;
      rd_en_pin <= 1'b0;
      rd_addr_pin <= '0;
      bist_enable_pin <= '0;
      bist_men_pin <= 1'b0;
      bist_wen_pin <= 1'b0;
      bist_ren_pin <= 1'b0;
      bist_addr_pin <= '0;
      bist_data_pin <= 1'b0;
      bist_compare_pin <= 1'b0;
      bist_clear_pin <= 1'b0;
    end else begin
      valid_pin <= in_valid;
      rd_en_pin <= rd_en;
      rd_addr_pin <= rd_addr;
      bist_enable_pin <= bist_select & {MACROS{bist_en}};
      bist_men_pin <= bist_men;
      bist_wen_pin <= bist_wen;
      bist_ren_pin <= bist_ren;
      bist_addr_pin <= bist_addr;
      bist_data_pin <= bist_data;
      bist_compare_pin <= bist_compare;
      bist_clear_pin <= bist_clear;
    end
  end

  // The pair's pin registers load only with a pair, and the top holds the bus between pairs
  gated_register #(
    .WIDTH(2 * PAIR_WIDTH + 7)
  ) u_pair_pins (
    .clk(clk),
    .reset_n(reset_n),
    .enable(in_valid),
    .test_enable(scan_en),
    .d({in_first, in_gate, in_x, in_y}),
    .q({first_pin, gate_pin, x_pin, y_pin})
  );

  // Frame sequence and operands
  lag_sequencer u_sequencer (
    .clk(clk),
    .reset_n(reset_n),
    .pair_valid(valid_pin),
    .pair_gate(gate_pin),
    .pair_first(first_pin),
    .issue_valid(issue_valid),
    .issue_lag(issue_lag),
    .issue_gate(issue_gate),
    .issue_first(issue_first),
    .operand_valid(operand_valid),
    .partial_valid(partial_valid),
    .retire_valid(retire_valid),
    .retire_lag(retire_lag),
    .retire_gate(retire_gate),
    .retire_first(retire_first)
  );

  sample_window u_window (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .pair_valid(valid_pin),
    .pair_gate(gate_pin),
    .pair_x(x_pin),
    .pair_y(y_pin),
    .issue_valid(issue_valid),
    .issue_lag(issue_lag),
    .x_operand(x_operand),
    .y_operand(y_operand)
  );

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int FIRST_MACRO = lane * MACROS_PER_LANE;

    logic signed [PRODUCT_WIDTH-1:0] product_real;
    logic signed [PRODUCT_WIDTH-1:0] product_imag;
    logic [WORD_WIDTH-1:0]           lane_data [MACROS_PER_LANE];

    complex_multiplier u_multiplier (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .operand_valid(operand_valid),
      .partial_valid(partial_valid),
      .x(x_operand),
      .y(y_operand[lane]),
      .product_real(product_real),
      .product_imag(product_imag)
    );

    lag_lane u_lane (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .issue_valid(issue_valid),
      .issue_lag(issue_lag),
      .issue_gate(issue_gate),
      .issue_first(issue_first),
      .retire_valid(retire_valid),
      .retire_lag(retire_lag),
      .retire_gate(retire_gate),
      .retire_first(retire_first),
      .product_real(product_real),
      .product_imag(product_imag),
      .dump_read(dump_read[FIRST_MACRO +: MACROS_PER_LANE]),
      .dump_address(dump_address),
      .bist_enable(bist_enable_pin[FIRST_MACRO +: MACROS_PER_LANE]),
      .bist_men(bist_men_pin),
      .bist_wen(bist_wen_pin),
      .bist_ren(bist_ren_pin),
      .bist_address(bist_addr_pin),
      .bist_data(bist_data_pin),
      .read_data(lane_data)
    );

    for (genvar macro = 0; macro < MACROS_PER_LANE; macro++) begin : g_data
      assign read_data[FIRST_MACRO + macro] = lane_data[macro];
    end
  end

  // Dump read
  dump_read u_dump (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .request_valid(rd_en_pin),
    .request_address(rd_addr_pin),
    .read_data(read_data),
    .dump_read(dump_read),
    .dump_address(dump_address),
    .rd_data(rd_data)
  );

  // MBIST compare
  bist_compare u_bist (
    .clk(clk),
    .reset_n(reset_n),
    .bist_enable(bist_enable_pin),
    .bist_men(bist_men_pin),
    .bist_ren(bist_ren_pin),
    .bist_compare(bist_compare_pin),
    .bist_data(bist_data_pin),
    .bist_clear(bist_clear_pin),
    .read_data(read_data),
    .bist_fail(bist_fail)
  );

endmodule
