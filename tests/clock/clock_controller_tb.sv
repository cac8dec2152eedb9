// Pulse count at a clock root in each test mode, for the core (6.45 ns) and register (20 ns) controllers
`timescale 1ns/1ps

module clock_controller_tb;

  logic tck = 1'b0;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic tck_run = 1'b0;
  logic core_root;
  logic reg_root;
  int core_pulses;
  int reg_pulses;
  int failures;
  int checks;

  always #3.225 core_clk = !core_clk;
  always #10.0 reg_clk = !reg_clk;

  always begin
    #25.0;
    if (tck_run) tck = !tck;
    else tck = 1'b0;
  end

  clock_controller u_core (
    .func_clk(core_clk),
    .rst_n(rst_n),
    .tck(tck),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .root_clk(core_root)
  );

  clock_controller u_reg (
    .func_clk(reg_clk),
    .rst_n(rst_n),
    .tck(tck),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .root_clk(reg_root)
  );

  always @(posedge core_root) core_pulses++;
  always @(posedge reg_root) reg_pulses++;

  // No pulse at a root is shorter than the shortest clock's half period
  realtime core_rise;
  realtime reg_rise;
  always @(posedge core_root) core_rise = $realtime;
  always @(negedge core_root) if ($realtime - core_rise < 3.0) begin
    $display("FAIL runt pulse of %0.2f ns at the core root", $realtime - core_rise);
    failures++;
  end
  always @(posedge reg_root) reg_rise = $realtime;
  always @(negedge reg_root) if ($realtime - reg_rise < 3.0) begin
    $display("FAIL runt pulse of %0.2f ns at the register root", $realtime - reg_rise);
    failures++;
  end

  task automatic expect_pulses(input string what, input int core_expected, input int reg_expected);
    checks++;
    if (core_pulses != core_expected || reg_pulses != reg_expected) begin
      $display("FAIL %s: %0d core and %0d register pulses, expected %0d and %0d", what, core_pulses, reg_pulses,
               core_expected, reg_expected);
      failures++;
    end
    core_pulses = 0;
    reg_pulses = 0;
  endtask

  // The tester's protocol: TCK stopped low for 150 ns around each change of scan_en
  task automatic set_scan_en(input logic value);
    tck_run = 1'b0;
    #50;
    #150;
    scan_en = value;
    #150;
  endtask

  initial begin
    #100;
    rst_n = 1'b1;
    #100;

    // Functional mode: the roots are the functional clocks
    core_pulses = 0;
    reg_pulses = 0;
    #1000;
    expect_pulses("func, 1 us", 155, 50);

    // Shift: every TCK pulse reaches both roots, and nothing else
    test_mode = 1'b1;
    set_scan_en(1'b1);
    core_pulses = 0;
    reg_pulses = 0;
    for (int load = 0; load < 3; load++) begin
      tck_run = 1'b1;
      repeat (20) @(posedge tck);
      set_scan_en(1'b0);
      #2000;
      expect_pulses("shift then capture", 20 + 2, 20 + 2);
      set_scan_en(1'b1);
      expect_pulses("stopped TCK around scan_en", 0, 0);
    end

    // A second capture without a shift in between gives no pulse until scan_en has risen again
    set_scan_en(1'b0);
    #2000;
    set_scan_en(1'b0);
    #2000;
    expect_pulses("two captures", 2, 2);

    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
