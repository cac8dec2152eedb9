// Final netlist of frp_top with its functional clocks and idle data ports, shared by the netlist benches
`timescale 1ns / 1ps

module netlist_harness #(
  parameter real CORE_PERIOD = 6.45,
  parameter real REG_PERIOD = 20.0,
  parameter real REG_DELAY = 0.0
) (
  input  logic        tck,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output wire         tdo,
  output wire         tdo_en,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output wire  [31:0] scan_out,
  output wire         sample_ready,
  output wire         result_valid,
  output wire  [63:0] result_data,
  output wire         result_last,
  output wire         reg_ack,
  output wire  [31:0] reg_rdata,
  output wire         reg_irq
);

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  // The functional clocks run from the start, reg_clk from REG_DELAY on, so a bench can give the two
  // unrelated phases
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial begin
    #(REG_DELAY);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  frp_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .sample_valid(1'b0),
    .sample_ready(sample_ready),
    .sample_sop(1'b0),
    .sample_left(32'h0),
    .sample_right(32'h0),
    .result_valid(result_valid),
    .result_ready(1'b1),
    .result_data(result_data),
    .result_last(result_last),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(16'h0),
    .reg_wdata(32'h0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
