`timescale 1ns / 1ps

// Crossings of frp_top against resets with stoppable clocks: one scenario a run, chosen by +scenario=NAME
module crossing_tb;
  import frp_pkg::*;

  real core_period = 6.45;
  real reg_period = 20.0;
  real tck_period = 50.0;
  bit core_run = 1, reg_run = 1, tck_run = 1;
  logic core_clk = 0, reg_clk = 0, tck = 0;
  logic core_rst_n = 0, reg_rst_n = 0, trst_n = 0;
  logic tms = 1, tdi = 0, tdo, tdo_en;
  logic reg_req = 0, reg_write = 0, reg_ack;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0, reg_rdata;
  logic reg_irq;
  logic sample_ready, result_valid, result_last;
  logic [63:0] result_data;
  logic [31:0] scan_out;
  int errors = 0;

  frp_top dut (
    .core_clk, .core_rst_n, .reg_clk, .reg_rst_n, .tck, .trst_n, .tms, .tdi, .tdo, .tdo_en,
    .sample_valid(1'b0), .sample_ready, .sample_sop(1'b0), .sample_left(32'h0), .sample_right(32'h0),
    .result_valid, .result_ready(1'b1), .result_data, .result_last,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_irq,
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(32'h0), .scan_out
  );

  // Clocks stop low
  always begin
    #(core_period / 2.0);
    if (core_run || core_clk) core_clk = !core_clk;
    sram_fault_pkg::core_clock = core_clk;
  end
  always begin
    #(reg_period / 2.0);
    if (reg_run || reg_clk) reg_clk = !reg_clk;
  end
  always begin
    #(tck_period / 2.0);
    if (tck_run || tck) tck = !tck;
  end

  // Count register-block executions and MBIST reports
  int executes = 0;
  int reports = 0;
  int starts_taken = 0;
  always @(posedge core_clk) begin
    if (dut.u_registers.execute && dut.core_rst_sync_n) executes++;
    if (dut.u_mbist.report && dut.core_rst_sync_n) reports++;
    if (dut.u_mbist.start_take && dut.core_rst_sync_n) starts_taken++;
  end

  // TAP host
  task automatic step(bit tms_v, bit tdi_v, output bit tdo_v);
    @(negedge tck);
    tms = tms_v;
    tdi = tdi_v;
    @(posedge tck);
    tdo_v = tdo;
    #0.1;
  endtask

  task automatic steps(bit tms_v, int n);
    bit unused;
    repeat (n) step(tms_v, 1'b0, unused);
  endtask

  task automatic tap_reset_tms();
    steps(1, 5);
    steps(0, 1);
  endtask

  task automatic scan_ir(logic [3:0] code);
    bit b;
    steps(1, 2);
    steps(0, 2);
    for (int i = 0; i < 4; i++) step(i == 3, code[i], b);
    steps(1, 1);
    steps(0, 1);
  endtask

  // 26-bit MBIST scan from Run-Test/Idle back to Run-Test/Idle; returns the captured status
  task automatic mbist_scan(bit start, logic [23:0] mask, output logic [25:0] status, input bit stay_in_update = 0);
    bit b;
    logic [25:0] data_in;
    data_in = {1'b0, start, mask};
    steps(1, 1);
    steps(0, 2);
    for (int i = 0; i < 26; i++) begin
      step(i == 25, data_in[i], b);
      status[i] = b;
    end
    steps(1, 1);     // to Update-DR
    if (!stay_in_update) steps(0, 1);
  endtask

  task automatic mbist_select();
    scan_ir(IR_MBIST);
  endtask

  task automatic wait_done(int limit, output logic [25:0] status, output int scans);
    scans = 0;
    do begin
      mbist_scan(0, '0, status);
      scans++;
    end while (!status[24] && scans < limit);
  endtask

  // Register host
  task automatic reg_access(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit ok, input real timeout_ns = 5000.0);
    realtime t0;
    @(posedge reg_clk);
    #2.0;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    t0 = $realtime;
    ok = 0;
    while ($realtime - t0 < timeout_ns) begin
      #1.0;
      if (reg_ack === 1'b1) begin
        ok = 1;
        break;
      end
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    if (ok) wait (reg_ack === 1'b0);
  endtask

  task automatic check(bit cond, string msg);
    if (!cond) begin
      errors++;
      $display("FAIL %0t: %s", $realtime, msg);
    end else begin
      $display("ok   %0t: %s", $realtime, msg);
    end
  endtask

  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic power_on();
    core_rst_n = 0; reg_rst_n = 0; trst_n = 0;
    #200;
    core_rst_n = 1; reg_rst_n = 1; trst_n = 1;
    #500;
    tap_reset_tms();
  endtask

  task automatic pulse_trst(real len);
    trst_n = 0;
    #(len);
    trst_n = 1;
  endtask

  task automatic pulse_core(real len);
    core_rst_n = 0;
    #(len);
    core_rst_n = 1;
  endtask

  logic [25:0] status;
  int scans;
  logic [31:0] rdata;
  bit ok;

  // Register-port reset with core_clk stopped, an access at once, core_clk back a microsecond later
  task automatic register_reset_core_stopped(int prior);
    for (int index = 0; index < prior; index++) begin
      reg_access(1, REG_THRESHOLD, 32'h100 + index, rdata, ok);
      check(ok, "access before the reset acknowledged");
    end
    @(negedge core_clk);
    core_run = 0;
    #50;
    reg_rst_n = 0;
    #40;
    reg_rst_n = 1;
    fork
      reg_access(1, REG_THRESHOLD, 32'h5A5A, rdata, ok, 5000.0);
      begin
        #1000;
        core_run = 1;
      end
    join
    check(ok, $sformatf("access after a register-port reset with core_clk stopped acknowledged (request toggle %0d)",
                        prior % 2));
    reg_access(0, REG_THRESHOLD, 0, rdata, ok);
    check(ok && rdata == 32'h5A5A, $sformatf("THRESHOLD reads %h after that access", rdata));
  endtask

  // Register-port reset with reg_req held high through it, at a core period from the rated one up
  task automatic register_reset_slow_core(real period, int prior);
    for (int index = 0; index < prior; index++) begin
      reg_access(1, REG_THRESHOLD, 32'h100 + index, rdata, ok, 20000.0);
    end
    core_period = period;
    #(10 * period);
    reg_write = 1;
    reg_addr = REG_THRESHOLD;
    reg_wdata = 32'h77;
    reg_req = 1;
    reg_rst_n = 0;
    #40;
    reg_rst_n = 1;
    begin
      realtime start;
      start = $realtime;
      ok = 0;
      while ($realtime - start < 200 * period + 2000) begin
        #1;
        if (reg_ack === 1'b1) begin
          ok = 1;
          break;
        end
      end
    end
    reg_req = 0;
    check(ok, $sformatf("core period %0.2f ns, request toggle %0d: access held through a register-port reset acknowledged",
                        period, prior % 2));
  endtask

  // A run on macro 0 with a stuck cell, core_clk stopped mid-run or as it ends, trst_n, a start on macro 5
  // with the same tag, and core_clk back: the result must be macro 5's
  task automatic mbist_tap_reset_core_stopped(bit at_end);
    sram_fault_pkg::inject(0, 7, 3, 1'b1);
    mbist_select();
    mbist_scan(1, 24'h000001, status);
    if (at_end) begin
      wait (dut.u_mbist.state == 4'd5);
    end else begin
      core_cycles(300);
    end
    @(negedge core_clk);
    core_run = 0;
    #100;
    pulse_trst(150);
    #100;
    tap_reset_tms();
    mbist_select();
    mbist_scan(1, 24'h000020, status);
    #500;
    core_run = 1;
    wait_done(40, status, scans);
    check(status === {2'b01, 24'h0}, $sformatf("start on macro 5 after trst_n with core_clk stopped %s: status %h",
                                               at_end ? "as a run ends" : "mid-run", status));
    sram_fault_pkg::clear();
  endtask

  // A read whose acknowledge is crossing when a core reset comes, at 41 offsets: either the acknowledge
  // arrives first and the read returns the written value, or the access counts as cut and is executed again
  // after the reset, returning THRESHOLD's reset value
  task automatic acknowledge_against_core_reset();
    int wrong = 0;
    int again = 0;
    for (int offset = 0; offset <= 600; offset += 15) begin
      real delta;
      int executes_before;
      logic toggle_before;
      delta = offset / 10.0;
      #(137.0 + offset / 7.0);
      reg_access(1, REG_THRESHOLD, 32'hABCD, rdata, ok, 10000.0);
      #(offset / 7.0);
      executes_before = executes;
      toggle_before = dut.ack_toggle;
      fork
        reg_access(0, REG_THRESHOLD, 0, rdata, ok, 10000.0);
        begin
          wait (dut.ack_toggle !== toggle_before);
          #(delta);
          pulse_core(60);
        end
      join
      #300;
      if (executes - executes_before == 2) begin
        again++;
      end
      if (!ok || !((executes - executes_before == 1 && rdata == 32'hABCD) || (executes - executes_before == 2 && rdata == 32'h0))) begin
        wrong++;
        $display("offset %5.1f ns: acknowledge %0d, executions %0d, read %h", delta, ok, executes - executes_before, rdata);
      end
    end
    $display("reads executed again after the reset: %0d of 41", again);
    check(wrong == 0, $sformatf("read against a core reset: %0d of 41 offsets neither answered once nor cut", wrong));
  endtask

  // A write acknowledged while reg_clk is stopped, then a core reset, then reg_clk back: the access counts
  // as cut, and its value must be in THRESHOLD after the reset
  task automatic acknowledge_register_clock_stopped();
    for (int pass = 0; pass < 2; pass++) begin
      logic toggle_before;
      toggle_before = dut.ack_toggle;
      fork
        reg_access(1, REG_THRESHOLD, 32'h1234 + pass, rdata, ok, 10000.0);
        begin
          wait (dut.request_toggle !== dut.u_reg_request_crossing.seen);
          @(negedge reg_clk);
          reg_run = 0;
          wait (dut.ack_toggle !== toggle_before);
          #30;
          pulse_core(60);
          #300;
          reg_run = 1;
        end
      join
      check(ok, "write acknowledged after the core reset");
      reg_access(0, REG_THRESHOLD, 0, rdata, ok);
      check(ok && rdata == 32'h1234 + pass, $sformatf("THRESHOLD reads %h after the cut write", rdata));
      #500;
    end
  endtask

  // MBIST starts at 48 times around a core reset: no start may report macro 0's stuck cell, and every start
  // whose Update-DR comes once the TAP has seen the reset must end in done
  task automatic start_against_core_reset(real reset_length);
    int lost = 0;
    int stale = 0;
    sram_fault_pkg::inject(0, 7, 3, 1'b1);
    mbist_select();
    mbist_scan(1, 24'h000001, status);
    wait_done(100, status, scans);
    check(status === {2'b01, 24'h1}, $sformatf("run on macro 0 with its stuck cell reads %h", status));
    for (int trial = 0; trial < 48; trial++) begin
      realtime sent;
      realtime seen;
      @(posedge tck);
      sent = 0;
      seen = 0;
      fork
        begin
          #1500.0;
          pulse_core(reset_length);
        end
        begin
          #(trial * 17.3);
          mbist_scan(1, 24'h000020, status);
        end
        begin
          wait (dut.u_tap.start === 1'b1);
          @(posedge tck);
          sent = $realtime;
        end
        begin
          #1500.0;
          wait (dut.done_blocked === 1'b1);
          seen = $realtime;
        end
      join
      wait_done(40, status, scans);
      if (status[24] && status[0]) begin
        stale++;
      end
      if (!status[24] && sent > seen) begin
        lost++;
      end
      #2000;
    end
    check(stale == 0, $sformatf("%0d starts on macro 5 reported macro 0's stuck cell", stale));
    check(lost == 0, $sformatf("%0d starts after the TAP saw the reset never ended in done", lost));
    sram_fault_pkg::clear();
  endtask

  // A core reset cuts an access while reg_clk is stopped: it must execute once after the reset
  task automatic cut_access_register_clock_stopped();
    for (int pass = 0; pass < 2; pass++) begin
      int executes_before;
      executes_before = executes;
      fork
        reg_access(1, REG_THRESHOLD, 32'h4321 + pass, rdata, ok, 10000.0);
        begin
          wait (dut.request_toggle !== dut.u_reg_request_crossing.seen);
          @(negedge reg_clk);
          reg_run = 0;
          core_rst_n = 0;
          #60;
          core_rst_n = 1;
          #300;
          reg_run = 1;
        end
      join
      check(ok && executes - executes_before == 1, $sformatf("access cut with reg_clk stopped: acknowledge %0d, executions %0d",
                                                     ok, executes - executes_before));
      #500;
    end
  endtask

  // A register-port reset cuts a request while core_clk is stopped: nothing may execute, and the next access
  // must work
  task automatic cut_request_core_clock_stopped();
    for (int pass = 0; pass < 2; pass++) begin
      int executes_before;
      executes_before = executes;
      @(negedge core_clk);
      core_run = 0;
      fork
        reg_access(1, REG_THRESHOLD, 32'h9000 + pass, rdata, ok, 300.0);
        begin
          wait (reg_req === 1'b1);
          #200;
          reg_rst_n = 0;
          #40;
          reg_rst_n = 1;
        end
      join
      #300;
      core_run = 1;
      #1000;
      check(executes == executes_before, $sformatf("request cut by a register-port reset with core_clk stopped: executions %0d",
                                          executes - executes_before));
      reg_access(1, REG_THRESHOLD, 32'h1, rdata, ok, 3000.0);
      check(ok, "next access acknowledged");
    end
  endtask

  // trst_n with tck stopped during a run: the run stops without done
  task automatic tap_reset_tck_stopped();
    int reports_before;
    mbist_select();
    mbist_scan(1, 24'h000001, status);
    core_cycles(500);
    reports_before = reports;
    @(negedge tck);
    tck_run = 0;
    #100;
    pulse_trst(150);
    #2000;
    check(dut.u_mbist.state == 0 && dut.u_mbist.bist_en == 0, "engine stopped by trst_n with tck stopped");
    #20000;
    tck_run = 1;
    tap_reset_tms();
    mbist_select();
    mbist_scan(0, '0, status);
    check(status === 26'h0 && reports == reports_before, $sformatf("after trst_n with tck stopped: status %h, reports %0d",
                                                                    status, reports - reports_before));
  endtask

  initial begin
    string scenario;
    real period;
    int prior;
    sram_fault_pkg::core_clock_driven = 1'b0;
    sram_fault_pkg::march_checked = 1'b0;
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "";
    end
    if (!$value$plusargs("period=%f", period)) begin
      period = 6.45;
    end
    if (!$value$plusargs("prior=%d", prior)) begin
      prior = 0;
    end
    power_on();
    case (scenario)
      "register_reset_core_stopped": register_reset_core_stopped(prior);
      "register_reset_slow_core": register_reset_slow_core(period, prior);
      "mbist_tap_reset_core_stopped_mid": mbist_tap_reset_core_stopped(1'b0);
      "mbist_tap_reset_core_stopped_end": mbist_tap_reset_core_stopped(1'b1);
      "acknowledge_against_core_reset": acknowledge_against_core_reset();
      "acknowledge_register_clock_stopped": acknowledge_register_clock_stopped();
      "start_against_core_reset": start_against_core_reset(60.0);
      "start_against_long_core_reset": start_against_core_reset(1000.0);
      "cut_access_register_clock_stopped": cut_access_register_clock_stopped();
      "cut_request_core_clock_stopped": cut_request_core_clock_stopped();
      "tap_reset_tck_stopped": tap_reset_tck_stopped();
      default: check(1'b0, $sformatf("no scenario named '%s'", scenario));
    endcase
    $display("%s %s: %0d failing checks", errors == 0 ? "PASS" : "FAIL", scenario, errors);
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL watchdog at 3 ms");
    $finish;
  end

endmodule
