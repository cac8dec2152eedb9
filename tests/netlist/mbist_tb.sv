// MBIST of all 24 macros through the TAP, on the final netlist
`timescale 1ns / 1ps

module mbist_tb;
  import frp_tb_pkg::*;

  localparam real TCK_PERIOD = 50.0;
  localparam int CYCLE_LIMIT = 50000;
  localparam int POLL_LIMIT = 400;

  logic tck = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;
  logic trst_n;
  wire  tms;
  wire  tdi;
  wire  tdo;
  wire  tdo_en;

  // reg_clk with a phase unrelated to core_clk
  netlist_harness #(.REG_DELAY(7.3)) harness (
    .tck(tck),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(32'h0)
  );

  tap_host tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en)
  );

  // Macros by number as in the MBIST data register: partition i / 6 (LL, RR, LR, RL), its macro i % 6
  function automatic string macro_list(logic [23:0] bits);
    string names[4] = '{"LL", "RR", "LR", "RL"};
    string text = "";
    for (int index = 0; index < 24; index++) begin
      if (bits[index] !== 1'b0) begin
        text = {text, text == "" ? "" : ", ", $sformatf("%0d (%s macro %0d%s)", index, names[index / 6], index % 6,
                bits[index] === 1'b1 ? "" : ", unknown")};
      end
    end
    return text == "" ? "none" : text;
  endfunction

  // TCK, free-running from its own phase
  initial begin
    #13.1;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  initial begin
    logic [63:0] data_out;
    logic [3:0] captured;
    logic [63:0] status;
    string fault;
    int macro;
    int address;
    int bit_index;
    int value;
    realtime start;
    realtime capture;
    realtime previous;
    int polls;
    longint cycles;
    logic [23:0] expected_fail;
    int matching;
    sram_fault_pkg::march_checked = 1'b1;

    // Identity of the netlist's revision, from +idcode_version and +id_revision
    if (!read_identity()) begin
      $display("BENCH FAIL: the identity plusargs are missing or unreadable");
      $finish;
    end

    // Every domain in reset from the start, then released
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    #300.0;
    core_rst_n = 1'b1;
    #3.3;
    reg_rst_n = 1'b1;
    #5.1;
    trst_n = 1'b1;
    repeat (4) @(negedge harness.reg_clk);
    tap.monitor_on = 1'b1;

    // A stuck cell, +fault=MACRO:ADDRESS:BIT:VALUE, which the run must find in that macro and no other
    expected_fail = 24'h0;
    if ($value$plusargs("fault=%s", fault)) begin
      if ($sscanf(fault, "%d:%d:%d:%d", macro, address, bit_index, value) != 4 || macro < 0 || macro > 23) begin
        check(1'b0, {"unreadable +fault=", fault});
      end else begin
        sram_fault_pkg::inject(macro, address, bit_index, value[0]);
        expected_fail[macro] = 1'b1;
        $display("REPORT stuck cell: macro %0d, address %0d, bit %0d at %0d", macro, address, bit_index, value);
      end
    end

    // +expect_fail=MASK (hex) sets the fail bits that the run must end with in place of the stuck cell's
    if ($value$plusargs("expect_fail=%h", expected_fail)) begin
      $display("REPORT expected fail bits %h, as given", expected_fail);
    end

    // IDCODE is selected after trst_n
    tap.scan_dr(32, 64'h0, data_out);
    check(data_out[31:0] === expected_idcode, $sformatf("IDCODE reads %h, expected %h", data_out[31:0], expected_idcode));
    $display("REPORT IDCODE %h (expected %h)", data_out[31:0], expected_idcode);

    // MBIST on every macro, then poll until done
    tap.scan_ir(IR_MBIST, captured);
    check(captured === IR_CAPTURE, $sformatf("Capture-IR loaded %b", captured));
    tap.scan_dr(26, {38'h0, 1'b0, 1'b1, 24'hFF_FFFF}, data_out);
    start = tap.update_time;
    polls = 0;
    previous = start;
    do begin
      tap.scan_dr(26, 64'h0, status);
      capture = tap.capture_time;
      polls++;
      if (status[24] !== 1'b1) previous = capture;
    end while (status[24] !== 1'b1 && polls < POLL_LIMIT);

    cycles = longint'((capture - start) / harness.CORE_PERIOD);
    check(status[24] === 1'b1, $sformatf("MBIST done not set after %0d polls", polls));
    check(status[25] === 1'b0, "MBIST start refused");
    check(status[23:0] === expected_fail, $sformatf("MBIST fail bits %h, expected %h", status[23:0], expected_fail));
    check(cycles < CYCLE_LIMIT, $sformatf("MBIST took %0d core cycles", cycles));
    $display("REPORT MBIST status %h: done %b, refused %b, fail %h", status[25:0], status[24], status[25], status[23:0]);
    matching = 0;
    for (int index = 0; index < 24; index++) matching += int'(status[index] === expected_fail[index]);
    $display("REPORT macros failing: %s; expected: %s; %0d of 24 macros as expected", macro_list(status[23:0]),
             macro_list(expected_fail), matching);
    $display("REPORT mbist_cycles %0d (limit %0d): done seen at the Capture-DR %0d core cycles after the start's Update-DR, not yet at %0d",
             cycles, CYCLE_LIMIT, cycles, longint'((previous - start) / harness.CORE_PERIOD));
    $display("FIGURE mbist_cycles %0d", cycles);

    $display("REPORT %0d checks, %0d failed, %0.1f us simulated", checks, failures, $realtime / 1000.0);
    if (failures == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2.0ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
