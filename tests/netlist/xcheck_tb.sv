// Control outputs of the final netlist, from an unknown start through the resets and into scan shift
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real TCK_PERIOD = 50.0;
  localparam real CORE_RESET_MIN = 60.0;
  localparam real REG_RESET_MIN = 40.0;
  localparam real TAP_RESET_MIN = 150.0;
  localparam real SCAN_EN_SETTLE = 150.0;
  localparam int CHAINS = 32;
  localparam int OUTPUTS = 6;

  logic tck = 1'b0;
  bit tck_running = 1'b1;
  logic core_rst_n;
  logic reg_rst_n;
  logic trst_n;
  logic test_mode;
  logic scan_en;
  logic [31:0] scan_in;
  wire  [31:0] scan_out;
  wire  tdo;
  wire  tdo_en;
  wire  sample_ready;
  wire  result_valid;
  wire  [63:0] result_data;
  wire  result_last;
  wire  reg_ack;
  wire  [31:0] reg_rdata;
  wire  reg_irq;

  // Clocks with unrelated phases, running from the start
  netlist_harness #(.REG_DELAY(7.3)) harness (
    .tck(tck),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .trst_n(trst_n),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sample_ready(sample_ready),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_last(result_last),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq)
  );

  initial begin
    #13.1;
    forever begin
      #(TCK_PERIOD / 2.0);
      if (tck_running) tck = ~tck;
    end
  end

  // Control outputs, sampled every nanosecond while watched
  string names [OUTPUTS] = '{"sample_ready", "result_valid", "result_last", "reg_ack", "reg_irq", "tdo_en"};
  bit watching = 1'b0;
  int unknown [OUTPUTS] = '{default: 0};
  realtime first_unknown [OUTPUTS] = '{default: -1.0};
  int samples = 0;
  int data_unknown = 0;

  function automatic logic [OUTPUTS-1:0] controls();
    return {tdo_en, reg_irq, reg_ack, result_last, result_valid, sample_ready};
  endfunction

  always #1.0 begin
    if (watching) begin
      logic [OUTPUTS-1:0] value;
      value = controls();
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(value[i])) begin
          unknown[i]++;
          if (first_unknown[i] < 0) first_unknown[i] = $realtime;
        end
      end
      if ($isunknown({result_data, reg_rdata, tdo})) data_unknown++;
    end
  end

  int failures = 0;

  task automatic expect_known(string what);
    logic [OUTPUTS-1:0] value;
    value = controls();
    for (int i = 0; i < OUTPUTS; i++) begin
      if ($isunknown(value[i])) begin
        failures++;
        $display("REPORT %s: %s is %b at %0.1f ns", what, names[i], value[i], $realtime);
      end
    end
  endtask

  initial begin
    string lengths_file;
    int lengths [CHAINS];
    int longest;

    // Known inputs from the start; every flop starts unknown
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;

    // All three resets together, each for its minimum length, with the clocks running. Each reset drives its
    // outputs at once, so they are known from the first nanosecond.
    #1.0;
    watching = 1'b1;
    expect_known("1 ns into the resets");
    fork
      #(REG_RESET_MIN - 1.0) reg_rst_n = 1'b1;
      #(CORE_RESET_MIN - 1.0) core_rst_n = 1'b1;
      #(TAP_RESET_MIN - 1.0) trst_n = 1'b1;
    join
    expect_known("as the last reset ends");
    #2000.0;
    expect_known("2 us after the resets");
    $display("REPORT resets together from an unknown start: reg_rst_n %0.0f ns, core_rst_n %0.0f ns, trst_n %0.0f ns",
             REG_RESET_MIN, CORE_RESET_MIN, TAP_RESET_MIN);

    // Each reset alone, at its minimum length
    core_rst_n = 1'b0;
    #1.0;
    expect_known("1 ns into core_rst_n alone");
    #(CORE_RESET_MIN - 1.0);
    core_rst_n = 1'b1;
    #1000.0;
    reg_rst_n = 1'b0;
    #1.0;
    expect_known("1 ns into reg_rst_n alone");
    #(REG_RESET_MIN - 1.0);
    reg_rst_n = 1'b1;
    #1000.0;
    trst_n = 1'b0;
    #1.0;
    expect_known("1 ns into trst_n alone");
    #(TAP_RESET_MIN - 1.0);
    trst_n = 1'b1;
    #1000.0;
    expect_known("after each reset alone");
    watching = 1'b0;

    $display("REPORT output        unknown_samples  first_unknown_ns");
    for (int i = 0; i < OUTPUTS; i++) begin
      string label;
      label = names[i];
      while (label.len() < 13) label = {label, " "};
      $display("REPORT %s  %15d  %16s", label, unknown[i], first_unknown[i] < 0 ? "-" : $sformatf("%0.1f", first_unknown[i]));
      if (unknown[i] > 0) failures++;
    end
    $display("REPORT %0d samples at 1 ns from 1 ns to %0.0f ns; result_data, reg_rdata or tdo unknown in %0d of them (not a control output)",
             samples, $realtime, data_unknown);
    $display("REPORT scan_out after the resets in func: %b", scan_out);

    // Scan shift from the reset state: every scan_out is known once zeros have filled the longest chain
    longest = 1024;
    if ($value$plusargs("lengths=%s", lengths_file)) begin
      for (int chain = 0; chain < CHAINS; chain++) lengths[chain] = 0;
      $readmemh(lengths_file, lengths);
      longest = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (lengths[chain] > longest) longest = lengths[chain];
      end
    end
    @(negedge tck);
    tck_running = 1'b0;
    #(TCK_PERIOD);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(SCAN_EN_SETTLE);
    repeat (longest + 1) begin
      #(0.45 * TCK_PERIOD);
      scan_in = '0;
      #(0.05 * TCK_PERIOD);
      tck = 1'b0;
      #(0.5 * TCK_PERIOD);
      tck = 1'b1;
    end
    #(0.45 * TCK_PERIOD);
    tck = 1'b0;
    #(0.5 * TCK_PERIOD);
    if (scan_out !== 32'h0) begin
      failures++;
      $display("REPORT scan_out after %0d shift cycles of zeros: %b (unknown or not zero)", longest + 1, scan_out);
    end else begin
      $display("REPORT scan_out after %0d shift cycles of zeros: all 32 known and zero", longest + 1);
    end

    $display("REPORT %0d faults", failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1.0ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
