diff -ruN a/tb/frp_tb.sv b/tb/frp_tb.sv
--- a/tb/frp_tb.sv
+++ b/tb/frp_tb.sv
@@ -310,6 +310,8 @@
   realtime lr_end_time = 0;
   int expect_dump = -1;
   int case_dumps_base = 0;
+  bit hold_last = 1'b0;
+  realtime last_release = 0;
 
   function automatic bit next_ready();
     if (!ready_random) return 1'b1;
@@ -337,6 +339,11 @@
       first_offer_time = core_edge_time + core_period;
     end
     result_ready = next_ready();
+
+    // a held last word leaves at the edge that the test chose
+    if (hold_last && word_count == WORDS - 1 && result_valid === 1'b1) begin
+      result_ready = core_edge_time + core_period > last_release - 1.0;
+    end
     held_data = result_data;
     held_last = result_last;
     held_resets = core_resets;
@@ -854,6 +861,7 @@
     host.read_check(A_FRAME_ERRORS, 32'(case_header(H_FRAME_ERRORS)), "FRAME_ERRORS");
     host.read_check(A_IRQ_STATUS, 32'h3, "IRQ_STATUS");
     host.read_check(A_DUMP_COUNT, 32'h3, "DUMP_COUNT");
+    host.read_check(A_DUMP_COUNT, 32'h0, "DUMP_COUNT read again");
     check(reg_irq === 1'b1, "reg_irq is low with IRQ_STATUS.framing and its enable set");
 
     // enable, status and clear
@@ -963,6 +971,16 @@
     foreach (registers[index]) host.read_check(registers[index].address, values[index], {what, ": ", registers[index].name});
   endtask
 
+  // Time after which reg_clk and core_clk rise in the same phase again, or 0 if there is none
+  function automatic realtime common_clock_period();
+    for (int periods = 1; periods <= 1000; periods++) begin
+      if (absolute(real'(periods) * REG_PERIOD / core_period - real'($rtoi(real'(periods) * REG_PERIOD / core_period + 0.5))) < 1.0e-6) begin
+        return real'(periods) * REG_PERIOD;
+      end
+    end
+    return 0.0;
+  endfunction
+
   // STATUS.idle in the cycle after a pair is taken
   // A STATUS read cannot be timed from the ports, so a CONTROL write raised at the same phase of reg_clk and
   // core_clk stands in for it: the write executes in the cycle before the edge at which the enable changes,
@@ -979,12 +997,7 @@
     int shift;
     int offsets [3] = '{-2, -1, 0};
 
-    common_period = 0.0;
-    for (int periods = 1; periods <= 1000 && common_period == 0.0; periods++) begin
-      if (absolute(real'(periods) * REG_PERIOD / core_period - real'($rtoi(real'(periods) * REG_PERIOD / core_period + 0.5))) < 1.0e-6) begin
-        common_period = real'(periods) * REG_PERIOD;
-      end
-    end
+    common_period = common_clock_period();
     check(common_period > 0.0, $sformatf("no common period of reg_clk and core_clk at %0.3f ns", core_period));
     if (common_period == 0.0) return;
 
@@ -1956,6 +1969,269 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------
+  // dump_count: DUMP_COUNT clears on an answered read, against dumps, writes and register-port resets
+  realtime access_common = 0.0;
+  realtime access_origin = 0.0;
+  realtime access_edge = 0.0;
+  int dumps_at_clear = 0;
+  int counted = 0;
+  int count_lost = 0;
+
+  // Timing reference for the accesses below: the edge before sample_ready falls after a CONTROL write that
+  // clears the enable. A request raised a whole common period of reg_clk and core_clk later meets the same
+  // phases, so it executes exactly that much later.
+  task automatic calibrate_access();
+    logic [31:0] data;
+    bit ok;
+    realtime ready_fall;
+    access_common = common_clock_period();
+    check(access_common > 0.0, $sformatf("no common period of reg_clk and core_clk at %0.3f ns", core_period));
+    if (access_common == 0.0) return;
+    host.write(A_INTEGRATION, 32'hFF);
+    host.write(A_CONTROL, 32'h1);
+    wait_idle(20, "before the access calibration");
+    host.claim();
+    @(negedge reg_clk);
+    access_origin = $realtime;
+    host.request_now(1'b1, A_CONTROL, 32'h0);
+    ready_fall = 0.0;
+    fork
+      begin
+        @(negedge sample_ready);
+        ready_fall = $realtime;
+      end
+      begin
+        host.wait_ack(data, ok);
+      end
+    join
+    host.finish();
+    host.give_back();
+    check(ok && ready_fall > access_origin,
+          $sformatf("CONTROL write for the access calibration: ack %b, sample_ready fell at %0.1f ns", ok, ready_fall));
+    access_edge = ready_fall - core_period;
+    note($sformatf("a CONTROL write raised at %0.1f ns gives the reference edge at %0.1f ns", access_origin, access_edge));
+  endtask
+
+  // Raises a request in the calibrated phase, at least two reg_clk cycles from now, and gives its reference edge
+  task automatic request_aligned(bit write, logic [15:0] address, logic [31:0] data, output realtime reference);
+    int shift;
+    shift = int'($ceil(($realtime + 2.0 * REG_PERIOD - access_origin) / access_common));
+    #(access_origin + real'(shift) * access_common - $realtime);
+    host.request_now(write, address, data);
+    reference = access_edge + real'(shift) * access_common;
+  endtask
+
+  // One pulse of the short case, whose dump is compared with the model
+  function automatic void start_dump();
+    expect_dump = 0;
+    case_dumps_base = dumps_done;
+    feed_start(0, int'(case_header(H_PAIRS)));
+  endfunction
+
+  task automatic run_dump(string what);
+    start_dump();
+    wait_dumps(case_dumps_base + 1, 20000, what);
+  endtask
+
+  // Expects the dumps since the last clear
+  task automatic read_dump_count(string what);
+    logic [31:0] data;
+    host.read(A_DUMP_COUNT, data);
+    check(data === 32'(dumps_done - dumps_at_clear), $sformatf("%s reads %0d, expected %0d", what, data, dumps_done - dumps_at_clear));
+    counted += int'(data[15:0]);
+    dumps_at_clear = dumps_done;
+  endtask
+
+  // A dump whose last word leaves `offset` core cycles after the reference edge of a DUMP_COUNT read. The read
+  // includes that dump only if the word left before the cycle in which the read executes.
+  task automatic dump_count_at_last_word(int offset, output bit included);
+    logic [31:0] data;
+    bit ok;
+    realtime reference;
+    int count_before;
+    string what;
+    what = $sformatf("DUMP_COUNT read with the last word %0d cycles from the reference edge", offset);
+    count_before = dumps_done - dumps_at_clear;
+    last_release = 1.0e15;
+    hold_last = 1'b1;
+    start_dump();
+    wait (word_count == WORDS - 1 && result_valid === 1'b1);
+    host.claim();
+    request_aligned(1'b0, A_DUMP_COUNT, '0, reference);
+    last_release = reference + real'(offset) * core_period;
+    host.wait_ack(data, ok);
+    host.finish();
+    host.give_back();
+    wait_dumps(case_dumps_base + 1, 4000, what);
+    hold_last = 1'b0;
+    check(ok, {what, ": never acknowledged"});
+    check(absolute(last_word_time - last_release) < 0.1,
+          $sformatf("%s: the last word left at %0.2f ns, planned %0.2f ns", what, last_word_time, last_release));
+    included = data === 32'(count_before + 1);
+    check(included || data === 32'(count_before), $sformatf("%s reads %0d with %0d dumps before it", what, data, count_before));
+    counted += int'(data[15:0]);
+    dumps_at_clear = included ? dumps_done : dumps_done - 1;
+  endtask
+
+  // An access whose register-port reset falls half a core cycle before the edge `offset` cycles after its
+  // reference edge. The host drops the request with the reset.
+  task automatic access_with_reg_reset(bit write, int offset, logic [31:0] data, output bit acknowledged);
+    realtime reference;
+    realtime reset_at;
+    host.claim();
+    request_aligned(write, write ? A_THRESHOLD : A_DUMP_COUNT, data, reference);
+    reset_at = reference + (real'(offset) - 0.5) * core_period;
+    #(reset_at - $realtime);
+    acknowledged = host.ack_rise_time > host.request_time;
+    pulse_reg_reset(REG_RESET_MIN, 1'b1);
+    reg_cycles(30);
+    host.give_back();
+  endtask
+
+  task automatic test_dump_count();
+    logic [63:0] idcode;
+    logic [3:0] captured;
+    logic [31:0] data;
+    logic [31:0] previous;
+    logic [31:0] marker;
+    int lowest = -3;
+    int highest = 1;
+    int offsets [5] = '{-3, -2, 1, 0, -1};
+    bit included [5];
+    string pattern;
+    bit outcome;
+    bit acknowledged;
+    bit executed;
+    bit seen_executed;
+    int hits;
+    int disorder;
+    int read_offset;
+    int first_offset;
+    int first_executed;
+    int count_before;
+    power_on();
+
+    // identity of revision 2
+    tap.scan_dr(32, 64'h0, idcode);
+    check(idcode[31:0] === IDCODE, $sformatf("IDCODE after trst_n reads %h", idcode[31:0]));
+    tap.scan_ir(IR_IDCODE, captured);
+    tap.scan_dr(32, 64'h0, idcode);
+    check(idcode[31:0] === IDCODE, $sformatf("IDCODE instruction reads %h", idcode[31:0]));
+    host.read_check(A_ID, BLOCK_ID, "ID");
+
+    // writes are ignored
+    read_dump_count("DUMP_COUNT after reset");
+    host.write(A_DUMP_COUNT, 32'hFFFF_FFFF);
+    read_dump_count("DUMP_COUNT after a write of all ones");
+
+    calibrate_access();
+    if (access_common == 0.0) return;
+    load_case("short");
+    program_case(1'b1);
+
+    // reads during a dump are not held, and the second finds the count cleared
+    run_dump("first dump");
+    start_dump();
+    wait (word_count > WORDS / 2);
+    read_dump_count("DUMP_COUNT read during a dump");
+    read_dump_count("DUMP_COUNT read again during the dump");
+    check(dumps_done == case_dumps_base && word_count > 0, "DUMP_COUNT reads during a dump were held until it ended");
+    wait_dumps(case_dumps_base + 1, 20000, "dump with DUMP_COUNT reads");
+
+    // writes to it and reads of other addresses leave the count
+    run_dump("third dump");
+    host.write(A_DUMP_COUNT, 32'h0);
+    host.write(A_DUMP_COUNT, 32'hFFFF_FFFF);
+    host.read_check(16'h8009, 32'h0, "unmapped 8009");
+    host.read_check(16'h0109, 32'h0, "unmapped 0109");
+    host.read_check(A_FRAME_ERRORS, 32'h0, "FRAME_ERRORS");
+    read_dump_count("DUMP_COUNT after two dumps, two writes to it and reads of other addresses");
+    read_dump_count("DUMP_COUNT read back to back");
+
+    // last word around the read's cycle
+    // A read that includes the held dump, next to a later one that does not, shows that the later one executed
+    // in the cycle in which the word left. Such a read must leave 1 from a count of 1, so the expected hit goes
+    // last, after a read that left 1.
+    foreach (offsets[index]) begin
+      dump_count_at_last_word(offsets[index], outcome);
+      included[offsets[index] - lowest] = outcome;
+    end
+    hits = 0;
+    disorder = 0;
+    read_offset = 0;
+    pattern = "";
+    for (int offset = lowest; offset <= highest; offset++) begin
+      pattern = {pattern, included[offset - lowest] ? "1" : "0"};
+      if (offset > lowest && included[offset - lowest - 1] && !included[offset - lowest]) begin
+        hits++;
+        read_offset = offset;
+      end
+      if (offset > lowest && !included[offset - lowest - 1] && included[offset - lowest]) disorder++;
+    end
+    check(hits == 1 && disorder == 0,
+          $sformatf("DUMP_COUNT reads with the last word at offsets %0d to %0d included it %s: no read was seen to execute in the cycle of a dump's last word",
+                    lowest, highest, pattern));
+    note($sformatf("DUMP_COUNT reads with the last word at offsets %0d to %0d included it %s: %0d hit, at offset %0d",
+                   lowest, highest, pattern, hits, read_offset));
+    read_dump_count("DUMP_COUNT after the read in the cycle of the last word");
+
+    // which reset times let a write execute
+    // A write cut by the reset keeps its effect once its request has crossed, so it shows from which reset time
+    // on a request of this timing reaches the core. A read crosses at the same point.
+    first_offset = int'($ceil(0.55 - (access_edge - access_origin) / core_period));
+    first_executed = 2;
+    seen_executed = 1'b0;
+    for (int offset = first_offset; offset <= 1; offset++) begin
+      previous = 32'h0000_7000 | 32'(offset & 'hFF);
+      marker = 32'h7E00_0000 | 32'(offset & 'hFF);
+      host.write(A_THRESHOLD, previous);
+      access_with_reg_reset(1'b1, offset, marker, acknowledged);
+      host.read(A_THRESHOLD, data);
+      executed = data === marker;
+      check(executed || (data === previous && !acknowledged),
+            $sformatf("THRESHOLD %h after a write cut by a register-port reset at offset %0d (ack %b), expected %h or %h",
+                      data, offset, acknowledged, marker, previous));
+      check(executed || !seen_executed, $sformatf("a write cut at offset %0d was lost, one cut earlier executed", offset));
+      check(executed || offset < 1, $sformatf("a write whose execution edge passed before the register-port reset was lost (offset %0d)", offset));
+      if (executed && !seen_executed) first_executed = offset;
+      seen_executed |= executed;
+    end
+    note($sformatf("a write executes when the register-port reset falls at offset %0d or later (from %0d)", first_executed, first_offset));
+
+    // a read cut before it crossed, and one cut after it crossed but before its execution edge
+    if (dumps_done == dumps_at_clear) run_dump("dump before the reads cut by a register-port reset");
+    count_before = dumps_done - dumps_at_clear;
+    if (first_executed > first_offset) begin
+      access_with_reg_reset(1'b0, first_executed - 1, '0, acknowledged);
+      check(!acknowledged, "DUMP_COUNT read acknowledged before a register-port reset that stopped a write of the same timing");
+    end
+    access_with_reg_reset(1'b0, first_executed, '0, acknowledged);
+    check(!acknowledged, "DUMP_COUNT read acknowledged before a register-port reset in its crossing");
+    host.read(A_DUMP_COUNT, data);
+    check(first_executed <= read_offset && data === 32'(count_before),
+          $sformatf("DUMP_COUNT reads %0d after reads cut by a register-port reset at offsets %0d and %0d, expected %0d from a read executed without an answer",
+                    data, first_executed - 1, first_executed, count_before));
+    counted += int'(data[15:0]);
+    dumps_at_clear = dumps_done;
+
+    // a read answered in the core just before the reset, which the host never sees
+    run_dump("dump before a read answered ahead of a register-port reset");
+    count_before = dumps_done - dumps_at_clear;
+    access_with_reg_reset(1'b0, read_offset + 1, '0, acknowledged);
+    host.read(A_DUMP_COUNT, data);
+    check(data === 32'h0, $sformatf("DUMP_COUNT reads %0d after a read that executed before a register-port reset (ack %b), expected 0",
+                                    data, acknowledged));
+    if (!acknowledged) count_lost += count_before;
+    dumps_at_clear = dumps_done;
+
+    // every dump is counted once
+    read_dump_count("DUMP_COUNT at the end");
+    check(counted + count_lost == dumps_done, $sformatf("DUMP_COUNT reads returned %0d dumps and %0d went with a cut read, of %0d dumps",
+                                                        counted, count_lost, dumps_done));
+    note($sformatf("DUMP_COUNT reads returned %0d dumps and %0d went with a cut read, of %0d dumps", counted, count_lost, dumps_done));
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
   // Run selection, watchdog and verdict
   string test_name = "";
   real watchdog_us = 0.0;
@@ -1996,6 +2272,7 @@
       "reset_all": watchdog_us = 200.0;
       "tap": watchdog_us = 200.0;
       "mbist": watchdog_us = 1000.0;
+      "dump_count": watchdog_us = 1000.0;
       default: watchdog_us = 1.0;
     endcase
     #0.5;
@@ -2011,6 +2288,7 @@
       "reset_all": test_reset_all();
       "tap": test_tap();
       "mbist": test_mbist();
+      "dump_count": test_dump_count();
       default: check(1'b0, {"no test called ", test_name});
     endcase
     reg_cycles(4);
diff -ruN a/tb/frp_tb_pkg.sv b/tb/frp_tb_pkg.sv
--- a/tb/frp_tb_pkg.sv
+++ b/tb/frp_tb_pkg.sv
@@ -83,8 +83,8 @@
   localparam logic [15:0] A_DUMP_COUNT = 16'h0009;
   localparam logic [15:0] A_ANGLE = 16'h0040;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4652_0100;
-  localparam logic [31:0] IDCODE = 32'h1F4A_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h4652_0101;
+  localparam logic [31:0] IDCODE = 32'h2F4A_0001;
 
   // TAP
   localparam logic [3:0] IR_IDCODE = 4'b0001;
