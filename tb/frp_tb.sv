// Self-checking testbench of frp_top; +test=NAME chooses the run
`timescale 1ns / 1ps

module frp_tb;
  import frp_tb_pkg::*;

  localparam real REG_PERIOD = 20.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real CORE_RESET_MIN = 60.0;
  localparam real REG_RESET_MIN = 40.0;
  localparam real TAP_RESET_MIN = 150.0;
  localparam real CORDIC_GAIN = 1.6468;
  localparam int FRAME_CYCLES = 8;

  // Clocks
  real core_period = 6.45;
  logic core_clk;
  logic reg_clk;
  logic tck;
  bit tck_running = 1'b1;
  realtime core_edge_time = 0;
  realtime tck_rise_time = 0;
  longint core_edges = 0;

  // Resets
  logic core_rst_n;
  logic reg_rst_n;
  logic trst_n;
  int core_resets = 0;
  bit core_rst_at_edge = 1'b0;
  bit checking = 1'b0;

  // Ports
  logic sample_valid;
  logic sample_ready;
  logic sample_sop;
  logic [31:0] sample_left;
  logic [31:0] sample_right;
  logic result_valid;
  logic result_ready;
  logic [63:0] result_data;
  logic result_last;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic tms;
  logic tdi;
  logic tdo;
  logic tdo_en;
  logic test_mode;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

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
    .sample_valid(sample_valid),
    .sample_ready(sample_ready),
    .sample_sop(sample_sop),
    .sample_left(sample_left),
    .sample_right(sample_right),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_last(result_last),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  reg_host host (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .core_rst_n(core_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq)
  );

  tap_host tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en)
  );

  // Clock generators with unrelated phases
  // The SRAM model checks its clock against the level set here, which changes just before core_clk
  initial begin
    core_clk = 1'b0;
    sram_fault_pkg::core_clock = 1'b0;
    sram_fault_pkg::core_clock_driven = 1'b1;
    sram_fault_pkg::march_checked = 1'b1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 6.45;
    forever begin
      #(core_period / 2.0);
      sram_fault_pkg::core_clock = !core_clk;
      core_clk = ~core_clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #7.3;
    forever begin
      #(REG_PERIOD / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    tck = 1'b0;
    #13.1;
    forever begin
      #(TCK_PERIOD / 2.0);
      tck = tck_running ? ~tck : 1'b0;
    end
  end

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    core_edges++;
    core_rst_at_edge = core_rst_n;
  end

  always @(posedge tck) tck_rise_time = $realtime;

  realtime irq_rise_time = 0;
  always @(posedge reg_irq) irq_rise_time = $realtime;

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(negedge reg_clk);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Case data
  logic [71:0] case_memory [CASE_DEPTH];
  string case_name = "";
  logic [15:0] shadow_table [GATES];
  bit shadow_known = 1'b0;

  task automatic load_case(string name);
    case_name = name;
    $readmemh({"tests/cases/", name, ".hex"}, case_memory);
    check(case_memory[HEADER_BASE + H_MARK][63:0] == FORMAT_MARK, {"case file ", name, " has no format mark"});
  endtask

  function automatic longint case_header(int index);
    return longint'(case_memory[HEADER_BASE + index][63:0]);
  endfunction

  function automatic int dump_base(int number);
    return DUMP_BASE + number * DUMP_STRIDE;
  endfunction

  function automatic logic [15:0] case_code(int address);
    return case_memory[address][15:0];
  endfunction

  function automatic void shadow_clear();
    for (int gate = 0; gate < all_gates; gate++) shadow_table[gate] = '0;
    shadow_known = 1'b1;
  endfunction

  function automatic void shadow_from(int address);
    for (int gate = 0; gate < all_gates; gate++) shadow_table[gate] = case_code(address + gate);
    shadow_known = 1'b1;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Sample source: offers the case's pairs from feed_next up to feed_end
  bit feed_on = 1'b0;
  bit feed_gaps = 1'b0;
  bit feed_withdraw = 1'b0;
  int feed_next = 0;
  int feed_end = 0;
  int feed_prefix = 0;
  int gap_left = 0;
  bit offer_pending = 1'b0;
  bit offer_prefix = 1'b0;
  int offer_resets = 0;
  int pairs_taken = 0;
  realtime taken_time [MAX_PAIRS];
  realtime last_taken_time = 0;

  // Pair pacing by absolute time: with a pace interval, pair k of a feed is offered no earlier than k
  // intervals after the feed started, and the data ports hold their last pair in between, as a source
  // at that rate would. An interval of 0 offers at once and randomizes idle data.
  real pace_interval = 0.0;
  realtime pace_start = 0;
  int pace_offers = 0;

  function automatic int next_gap();
    int pick;
    pick = random_below(100);
    if (pick < 50) return 0;
    if (pick < 70) return 1 + random_below(3);
    if (pick < 85) return 4 + random_below(9);
    if (pick < 95) return 13 + random_below(28);
    return 60 + random_below(141);
  endfunction

  always @(negedge core_clk) begin
    if (offer_pending && core_rst_at_edge && offer_resets == core_resets) begin
      pairs_taken++;
      last_taken_time = core_edge_time;
      if (offer_prefix) begin
        feed_prefix--;
      end else begin
        taken_time[feed_next] = core_edge_time;
        check_input_stall(feed_next);
        feed_next++;
      end
      sample_valid = 1'b0;
      gap_left = feed_gaps ? next_gap() : 0;
    end
    if (sample_valid && !feed_on && feed_withdraw) sample_valid = 1'b0;
    if (!sample_valid) begin
      if (pace_interval == 0.0) begin
        sample_sop = random_next() % 2;
        sample_left = random_next();
        sample_right = random_next();
      end
      if (feed_on) begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (feed_prefix > 0) begin
          sample_valid = 1'b1;
          sample_sop = 1'b0;
          offer_prefix = 1'b1;
        end else if (feed_next < feed_end && $realtime >= pace_start + pace_offers * pace_interval) begin
          pace_offers++;
          sample_valid = 1'b1;
          sample_sop = case_memory[PAIR_BASE + feed_next][64];
          sample_left = case_memory[PAIR_BASE + feed_next][63:32];
          sample_right = case_memory[PAIR_BASE + feed_next][31:0];
          offer_prefix = 1'b0;
        end
      end
    end
    offer_pending = sample_valid && sample_ready === 1'b1;
    offer_resets = core_resets;
  end

  function automatic void feed_start(int first, int last, bit gaps = 1'b0, int prefix = 0);
    feed_next = first;
    feed_end = last;
    feed_gaps = gaps;
    feed_prefix = prefix;
    gap_left = 0;
    feed_withdraw = 1'b0;
    pace_start = $realtime;
    pace_offers = 0;
    feed_on = 1'b1;
  endfunction

  // Offers the next pair at once, outside the core_clk cycle (for a pair in the first cycle after a reset)
  function automatic void feed_offer_now();
    sample_valid = 1'b1;
    sample_sop = case_memory[PAIR_BASE + feed_next][64];
    sample_left = case_memory[PAIR_BASE + feed_next][63:32];
    sample_right = case_memory[PAIR_BASE + feed_next][31:0];
    offer_prefix = 1'b0;
  endfunction

  // Stops offering; a pair on offer is withdrawn only where the test says so
  function automatic void feed_stop(bit withdraw = 1'b1);
    feed_on = 1'b0;
    feed_withdraw = withdraw;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Result sink: takes words, checks the handshake, and compares whole dumps with the case
  bit ready_random = 1'b0;
  int stall_left = 0;
  bit result_pending = 1'b0;
  bit held_unready = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  int held_resets = 0;
  bit offer_seen = 1'b0;
  bit last_seen = 1'b0;
  int word_count = 0;
  logic [63:0] dump_words [WORDS];
  int dumps_done = 0;
  int dumps_cut = 0;
  realtime dump_end_time [int];
  realtime first_offer_time = 0;
  realtime first_word_time = 0;
  realtime last_word_time = 0;
  realtime lr_end_time = 0;
  int expect_dump = -1;
  int case_dumps_base = 0;
  bit hold_last = 1'b0;
  realtime last_release = 0;

  function automatic bit next_ready();
    if (!ready_random) return 1'b1;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (random_below(100) < 3) begin
      stall_left = 10 + random_below(150);
      return 1'b0;
    end
    return random_below(100) < 55;
  endfunction

  always @(negedge core_clk) begin
    if (held_unready && checking && held_resets == core_resets && core_rst_at_edge) begin
      if (result_valid !== 1'b1 || result_data !== held_data || result_last !== held_last) begin
        check(1'b0, $sformatf("result word %0d changed or was withdrawn while result_ready was low", word_count));
      end
    end
    if (result_pending && checking && core_rst_at_edge && held_resets == core_resets) take_word(held_data, held_last);
    if (result_valid === 1'b1 && !offer_seen && checking) begin
      offer_seen = 1'b1;
      sram_fault_pkg::dump_running = 1'b1;
      first_offer_time = core_edge_time + core_period;
    end
    result_ready = next_ready();

    // a held last word leaves at the edge that the test chose
    if (hold_last && word_count == WORDS - 1 && result_valid === 1'b1) begin
      result_ready = core_edge_time + core_period > last_release - 1.0;
    end
    held_data = result_data;
    held_last = result_last;
    held_resets = core_resets;
    result_pending = result_valid === 1'b1 && result_ready;
    held_unready = result_valid === 1'b1 && !result_ready;
  end

  int dumps_at_reset = 0;

  always @(negedge core_rst_n) begin
    dumps_at_reset = dumps_done;
    if (word_count > 0) dumps_cut++;
    word_count = 0;
    offer_seen = 1'b0;
    last_seen = 1'b0;
    sram_fault_pkg::dump_running = 1'b0;
    sram_fault_pkg::core_reset_low = 1'b1;
    sram_fault_pkg::core_reset_fall = $realtime;
  end

  always @(posedge core_rst_n) sram_fault_pkg::core_reset_low = 1'b0;

  function automatic void take_word(logic [63:0] data, logic last);
    if (word_count == 0) begin
      first_word_time = core_edge_time;
      lr_end_time = 0;
    end
    if (word_count < WORDS) dump_words[word_count] = data;
    if (word_count == word_index(2, GATES - 1, 0)) lr_end_time = core_edge_time;
    if (last && word_count != WORDS - 1) begin
      check(1'b0, $sformatf("result_last on word %0d of a dump", word_count));
    end
    last_seen = last;
    word_count++;
    last_word_time = core_edge_time;
    if (last || word_count == WORDS) finish_dump();
  endfunction

  function automatic void finish_dump();
    check(word_count == WORDS && last_seen, $sformatf("dump ended after %0d words, result_last %b", word_count, last_seen));
    dump_end_time[dumps_done] = core_edge_time;
    dumps_done++;
    sram_fault_pkg::dump_running = 1'b0;
    if (expect_dump >= 0) begin
      compare_dump(expect_dump);
      expect_dump++;
    end
    word_count = 0;
    offer_seen = 1'b0;
    last_seen = 1'b0;
  endfunction

  function automatic string word_place(int index);
    string names [4] = '{"LL", "RR", "LR", "RL"};
    return $sformatf("%s gate %0d lag %0d", names[index / (GATES * LAGS)], (index / LAGS) % GATES, index % LAGS);
  endfunction

  function automatic void compare_dump(int number);
    int base;
    logic [63:0] written;
    logic [63:0] expected;
    logic [63:0] value;
    base = dump_base(number);
    if (number >= case_header(H_DUMPS)) begin
      check(1'b0, $sformatf("case %s has no dump %0d, but one arrived", case_name, number));
      return;
    end
    written = case_memory[base + 1][63:0];

    // every word, or a signature of each (partition, gate)
    if (case_header(H_FULL_WORDS) != 0) begin
      for (int index = 0; index < all_words; index++) begin
        expected = case_memory[base + DUMP_WORDS + index][63:0];
        if (dump_words[index] !== expected) begin
          check(1'b0, $sformatf("dump %0d %s is %h, model %h", number, word_place(index), dump_words[index], expected));
        end else begin
          checks++;
        end
      end
    end else begin
      for (int block = 0; block < all_partitions * all_gates; block++) begin
        value = SIGNATURE_SEED;
        for (int lag = 0; lag < all_lags; lag++) value = signature_step(value, dump_words[block * LAGS + lag]);
        expected = case_memory[base + DUMP_SIGNATURES + block][63:0];
        if (value !== expected) begin
          check(1'b0, $sformatf("dump %0d %s: the 24 lags differ from the model (lag 0 is %h)",
                                number, word_place(block * LAGS), dump_words[block * LAGS]));
        end else begin
          checks++;
        end
      end
    end

    // LR lag 0, which the estimator reads
    for (int gate = 0; gate < all_gates; gate++) begin
      expected = case_memory[base + DUMP_LR_LAG0 + gate][63:0];
      check(dump_words[word_index(2, gate, 0)] === expected,
            $sformatf("dump %0d LR gate %0d lag 0 is %h, model %h", number, gate, dump_words[word_index(2, gate, 0)], expected));
    end

    // gates that no pulse reached are zero in every product
    for (int gate = 0; gate < all_gates; gate++) begin
      if (!written[gate]) begin
        for (int partition = 0; partition < all_partitions; partition++) begin
          for (int lag = 0; lag < all_lags; lag++) begin
            check(dump_words[word_index(partition, gate, lag)] === 64'h0,
                  $sformatf("dump %0d %s was not reached but reads %h", number, word_place(word_index(partition, gate, lag)),
                            dump_words[word_index(partition, gate, lag)]));
          end
        end
      end
    end
  endfunction

  // A pair beyond the last pulse of a case integration waits until that integration's dump has ended. The
  // pair that ends such a pulse early by its sample_sop is not beyond it, so it can be taken.
  function automatic void check_input_stall(int pair);
    int number;
    if (expect_dump < 0) return;
    number = -1;
    for (int dump = 0; dump < int'(case_header(H_DUMPS)); dump++) begin
      if (pair >= int'(case_memory[dump_base(dump) + 3][63:0])) number = dump;
    end
    if (number < 0) return;
    check(dumps_done > case_dumps_base + number && dump_end_time[case_dumps_base + number] < core_edge_time,
          $sformatf("pair %0d of %s taken at %0.1f ns (%0.0f cycles after pair %0d), before dump %0d had ended",
                    pair, case_name, core_edge_time, (core_edge_time - taken_time[pair - 1]) / core_period, pair - 1, number));
  endfunction

  task automatic wait_dumps(int count, int limit_cycles, string what);
    int cycles;
    cycles = 0;
    while (dumps_done < count && cycles < limit_cycles) begin
      @(posedge core_clk);
      cycles++;
    end
    check(dumps_done >= count, $sformatf("%s: %0d of %0d dumps after %0d cycles", what, dumps_done, count, cycles));
  endtask

  task automatic wait_taken(int count, int limit_cycles, string what);
    int cycles;
    cycles = 0;
    while (feed_next < count && cycles < limit_cycles) begin
      @(posedge core_clk);
      cycles++;
    end
    check(feed_next >= count, $sformatf("%s: %0d of %0d pairs taken after %0d cycles", what, feed_next, count, cycles));
  endtask

  task automatic wait_words(int count, int limit_cycles);
    int cycles;
    cycles = 0;
    while (word_count < count && cycles < limit_cycles) begin
      @(posedge core_clk);
      cycles++;
    end
    check(word_count >= count, $sformatf("only %0d result words after %0d cycles", word_count, cycles));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets
  task automatic pulse_core_reset(real length);
    core_rst_n = 1'b0;
    core_resets++;
    shadow_clear();
    #0.4;
    if (checking) begin
      check(sample_ready === 1'b0, "sample_ready did not fall at once with core_rst_n");
      check(result_valid === 1'b0, "result_valid did not fall at once with core_rst_n");
    end
    #(length - 0.4);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(real length, bit drop_request);
    reg_rst_n = 1'b0;
    if (drop_request) host.abandon();
    #0.4;
    if (checking) begin
      check(reg_ack === 1'b0, "reg_ack did not fall at once with reg_rst_n");
      check(reg_rdata === 32'h0, "reg_rdata did not fall at once with reg_rst_n");
      check(reg_irq === 1'b0, "reg_irq did not fall at once with reg_rst_n");
    end
    #(length - 0.4);
    reg_rst_n = 1'b1;
  endtask

  // tms is set low at the release, so the first rising edge of tck after it moves the TAP to Run-Test/Idle
  task automatic pulse_tap_reset(real length);
    trst_n = 1'b0;
    #(length);
    if (checking) begin
      check(tdo_en === 1'b0, "tdo_en is high during trst_n");
    end
    tap.drive(1'b0, 1'b0);
    trst_n = 1'b1;
  endtask

  // IDCODE scan that starts on the first rising edge of tck after trst_n rises (pulse_tap_reset leaves tms
  // low). Five cycles with tms high then bring the TAP and the host's copy of its state together again.
  task automatic first_cycle_idcode(string what);
    logic [63:0] idcode;
    tap.scan_dr(32, 64'h0, idcode);
    check(idcode[31:0] === expected_idcode, $sformatf("IDCODE read from the first tck cycle after %s reads %h", what, idcode[31:0]));
    tap.reset_tap_by_tms();
  endtask

  // Control outputs are known once the resets have acted (a four-state simulator shows X and Z)
  function automatic void check_known(string what);
    check(!$isunknown({sample_ready, result_valid, result_last}), $sformatf("%s: sample_ready %b result_valid %b result_last %b",
                                                                            what, sample_ready, result_valid, result_last));
    check(!$isunknown({reg_ack, reg_irq, reg_rdata}), $sformatf("%s: reg_ack %b reg_irq %b reg_rdata %h", what, reg_ack, reg_irq, reg_rdata));
    check(!$isunknown(tdo_en), $sformatf("%s: tdo_en %b", what, tdo_en));
  endfunction

  task automatic power_on();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    #300.0;
    core_rst_n = 1'b1;
    #3.3;
    reg_rst_n = 1'b1;
    #5.1;
    trst_n = 1'b1;
    reg_cycles(4);
    check_known("after the resets");
    shadow_clear();
    checking = 1'b1;
    host.monitor_on = 1'b1;
    tap.monitor_on = 1'b1;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Register helpers
  task automatic program_case(bit enable);
    host.write(A_INTEGRATION, 32'(case_header(H_INTEGRATION)));
    host.write(A_ESTIMATOR, 32'(case_header(H_SHIFT)));
    host.write(A_THRESHOLD, 32'(case_header(H_THRESHOLD)));
    for (int gate = 0; gate < all_gates; gate++) begin
      if (!shadow_known || shadow_table[gate] != case_code(TABLE_BASE + gate)) begin
        host.write(A_ANGLE + 16'(gate), {16'h0, case_code(TABLE_BASE + gate)});
      end
    end
    shadow_from(TABLE_BASE);
    host.write(A_CONTROL, {30'h0, case_header(H_ESTIMATE) != 0, enable});
  endtask

  task automatic check_table(int address, string what);
    logic [31:0] data;
    for (int gate = 0; gate < all_gates; gate++) begin
      host.read(A_ANGLE + 16'(gate), data);
      check(data === {16'h0, case_code(address + gate)},
            $sformatf("%s: ANGLE[%0d] reads %h, model %h", what, gate, data, case_code(address + gate)));
    end
    shadow_from(address);
  endtask

  task automatic wait_idle(int limit_reads, string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      host.read(A_STATUS, status);
      reads++;
    end while (!status[0] && reads < limit_reads);
    check(status[0] === 1'b1, $sformatf("%s: STATUS.idle did not rise (STATUS %h)", what, status));
  endtask

  // reg_irq rises within eight reg_clk cycles of an event that sets an enabled status bit, and not before it
  task automatic check_irq_after(realtime event_time, string what);
    while ($realtime < event_time + 8.0 * REG_PERIOD + 0.1) @(posedge core_clk);
    if (irq_rise_time > event_time) begin
      note($sformatf("reg_irq rose %0.1f ns after %s, at reg_clk edge %0d", irq_rise_time - event_time, what,
                     int'($ceil((irq_rise_time - event_time) / REG_PERIOD - 0.0001))));
    end
    check(reg_irq === 1'b1 && irq_rise_time > event_time && irq_rise_time <= event_time + 8.0 * REG_PERIOD + 0.01,
          $sformatf("reg_irq after %s at %0.1f ns: last rose at %0.1f ns, now %b", what, event_time, irq_rise_time, reg_irq));
  endtask

  // Register writes that a case schedules against pairs or dumps
  bit events_done = 1'b0;

  task automatic run_events();
    logic [71:0] timing;
    logic [71:0] action;
    int count;
    int when;
    int deadline;
    count = int'(case_header(H_EVENTS));
    for (int number = 0; number < count; number++) begin
      timing = case_memory[EVENT_BASE + 2 * number];
      action = case_memory[EVENT_BASE + 2 * number + 1];
      when = int'(timing[31:0]);
      deadline = int'(timing[63:32]);
      if (timing[67:64] == EVENT_AFTER_PAIRS) begin
        wait (feed_next >= when);
      end else begin
        wait (dumps_done == case_dumps_base + when && word_count > 100);
      end
      host.write(action[47:32], action[31:0]);
      if (deadline > 0) begin
        check(feed_next + 1 < deadline,
              $sformatf("write of %h after pair %0d completed only after pair %0d", action[47:32], when, feed_next));
      end
    end
    events_done = 1'b1;
  endtask

  // ---------------------------------------------------------------------------------------------
  // MBIST through the TAP
  task automatic mbist_select();
    logic [3:0] captured;
    tap.scan_ir(IR_MBIST, captured);
    check(captured === IR_CAPTURE, $sformatf("Capture-IR loaded %b", captured));
  endtask

  task automatic mbist_scan(bit start, logic [23:0] mask, output logic [25:0] status, input bit stop_in_pause = 1'b0);
    logic [63:0] data_out;
    tap.scan_dr(26, {38'h0, 1'b0, start, mask}, data_out, stop_in_pause);
    status = data_out[25:0];
  endtask

  task automatic mbist_wait_done(int limit_scans, output logic [25:0] status, output realtime capture);
    int scans;
    scans = 0;
    do begin
      mbist_scan(1'b0, '0, status);
      capture = tap.capture_time;
      scans++;
    end while (!status[24] && scans < limit_scans);
    check(status[24] === 1'b1, $sformatf("MBIST done not set after %0d scans", scans));
  endtask

  // Polls until done, checking that nothing else is reported before it
  task automatic mbist_wait_quiet(int limit_scans, output logic [25:0] status, output realtime capture, input string what);
    int scans;
    scans = 0;
    do begin
      mbist_scan(1'b0, '0, status);
      capture = tap.capture_time;
      if (!status[24]) check(status === 26'h0, $sformatf("%s: MBIST status %h before done", what, status));
      scans++;
    end while (!status[24] && scans < limit_scans);
    check(status[24] === 1'b1, $sformatf("%s: MBIST done not set after %0d scans", what, scans));
  endtask

  // A second start whose Update-DR comes `offset` tck periods after the first's, while the first run ends
  task automatic mbist_start_at_end(int offset);
    logic [25:0] status;
    realtime first;
    realtime second;
    realtime capture;
    string what;
    what = $sformatf("a start %0d tck periods after the one before", offset);
    mbist_scan(1'b1, 24'h000FFF, status);
    first = tap.update_time;
    mbist_scan(1'b1, 24'hFFF000, status, 1'b1);
    while (tck_rise_time + 2.0 * TCK_PERIOD < first + real'(offset) * TCK_PERIOD - 0.5) tap.steps(1'b0, 1);
    tap.steps(1'b1, 2);
    tap.steps(1'b0, 1);
    second = tap.update_time;
    check(second == first + real'(offset) * TCK_PERIOD, $sformatf("%s: Update-DR at %0.1f ns, planned %0.1f ns", what, second, first + real'(offset) * TCK_PERIOD));

    // the earlier run's done would be seen now; the later run cannot have ended before the second capture
    mbist_capture_at(first + real'(mbist_visible + 1) * TCK_PERIOD, status, capture);
    check(status === 26'h0, $sformatf("%s: MBIST status %h as the earlier run ends", what, status));
    mbist_capture_at(second + real'(mbist_visible - 8) * TCK_PERIOD, status, capture);
    check(status === 26'h0, $sformatf("%s: MBIST status %h before the later run can have ended", what, status));
    mbist_wait_quiet(100, status, capture, what);
    check(status === {2'b01, 24'h0}, $sformatf("%s: MBIST status %h at the end", what, status));
  endtask

  // A refused start reports done and refused within 1 us of the falling edge of tck in Update-DR
  task automatic mbist_expect_refused(string what);
    logic [25:0] status;
    realtime start;
    realtime capture;
    start = tap.update_time + TCK_PERIOD / 2.0;
    mbist_capture_at(start + 1000.0, status, capture);
    check(status === {2'b11, 24'h0}, $sformatf("MBIST status %h captured %0.0f ns after %s", status, capture - start, what));
  endtask

  // Idle in Run-Test/Idle so that the next Capture-DR falls on the first rising edge of tck at or after `when`
  task automatic mbist_capture_at(realtime when, output logic [25:0] status, output realtime capture);
    tap.go_idle();
    while (tck_rise_time + 3.0 * TCK_PERIOD < when - 0.5) tap.steps(1'b0, 1);
    mbist_scan(1'b0, '0, status);
    capture = tap.capture_time;
  endtask

  // ---------------------------------------------------------------------------------------------
  // workload: sustained correlation over one integration and its dump
  task automatic test_workload();
    logic [31:0] data;
    int pairs;
    int longest;
    real pair_cycles;
    real pair_rate_msps;
    int window_pairs;
    if ($value$plusargs("pair_rate_msps=%f", pair_rate_msps)) begin
      check(pair_rate_msps > 0.0, $sformatf("pair rate %0.3f MS/s", pair_rate_msps));
      pace_interval = 1000.0 / pair_rate_msps;
      note($sformatf("pairs offered every %0.1f ns (%0.3f MS/s)", pace_interval, pair_rate_msps));
    end
    power_on();
    load_case("workload");
    program_case(1'b0);
    host.write(A_IRQ_ENABLE, 32'h2);
    expect_dump = 0;
    case_dumps_base = dumps_done;
    host.write(A_CONTROL, 32'h3);
    pairs = int'(case_memory[dump_base(0) + 3][63:0]);
    feed_start(0, int'(case_header(H_PAIRS)));

    // pulses ended, read in the second pulse
    wait (feed_next >= 90);
    host.read(A_STATUS, data);
    check(data[15:8] == 8'd1 && data[1] == 1'b0, $sformatf("STATUS %h in the second pulse, expected one pulse ended", data));

    wait_dumps(case_dumps_base + 1, 20000, "workload");
    check(feed_next == pairs, $sformatf("%0d pairs taken before the dump ended, expected %0d (pair %0d taken at %0.1f ns, %0.1f ns after the last pair of the integration; the dump's first word at %0.1f ns, its last at %0.1f ns)",
                                        feed_next, pairs, pairs, taken_time[pairs], taken_time[pairs] - taken_time[pairs - 1], first_word_time, last_word_time));
    wait_taken(pairs + 1, 400, "next integration after the dump");

    pair_cycles = (taken_time[pairs - 1] - taken_time[0]) / core_period / real'(pairs - 1);
    $display("FIGURE pair_cycles %0.3f", pair_cycles);
    $display("FIGURE dump_cycles %0d", longint'((last_word_time - first_offer_time) / core_period) + 1);
    note($sformatf("first result word offered at %0.1f ns and taken at %0.1f ns", first_offer_time, first_word_time));
    $display("FIGURE steady_start_ns %0.1f", taken_time[LAGS]);
    $display("FIGURE steady_end_ns %0.1f", taken_time[pairs - 1]);

    // Macro accesses in the steady window, counted at the sample port: each pair taken makes one read and
    // one write per partition and lag, so the window holds one pair's accesses per pair taken before its end
    window_pairs = 0;
    for (int pair = 0; pair < pairs; pair++) begin
      if (taken_time[pair] >= taken_time[LAGS] && taken_time[pair] < taken_time[pairs - 1]) window_pairs++;
    end
    $display("FIGURE steady_pairs %0d", window_pairs);
    $display("FIGURE steady_macro_reads %0d", window_pairs * all_partitions * LAGS);
    $display("FIGURE steady_macro_writes %0d", window_pairs * all_partitions * LAGS);
    $display("FIGURE dump_macro_reads %0d", WORDS);

    // sample_valid stays high, or rises on the pace, so no pair of the integration waits longer than one
    // frame beyond the pace interval
    longest = 1;
    for (int pair = 2; pair < pairs; pair++) begin
      if (taken_time[pair] - taken_time[pair - 1] > taken_time[longest] - taken_time[longest - 1]) longest = pair;
    end
    check(taken_time[longest] - taken_time[longest - 1] < (real'(FRAME_CYCLES) + 0.5) * core_period + pace_interval,
          $sformatf("pair %0d taken %0.0f cycles after the one before, with sample_valid held high", longest,
                    (taken_time[longest] - taken_time[longest - 1]) / core_period));

    check_irq_after(last_word_time, "the dump's last word");
    host.read_check(A_IRQ_STATUS, 32'h2, "IRQ_STATUS");
    host.read_check(A_DUMP_COUNT, 32'h1, "DUMP_COUNT");
    host.read_check(A_FRAME_ERRORS, 32'(case_header(H_FRAME_ERRORS)), "FRAME_ERRORS");
    check_table(dump_base(0) + DUMP_TABLE_NEW, "angle table after the dump");
    host.write(A_IRQ_STATUS, 32'h2);
    reg_cycles(6);
    check(reg_irq === 1'b0, "reg_irq stays high after IRQ_STATUS.dump_done was cleared");

    feed_stop(1'b0);
    host.write(A_CONTROL, 32'h0);
    wait_idle(20, "workload end");
    feed_stop(1'b1);
  endtask

  // stalls: random gaps on sample_valid and random result_ready stalls
  task automatic test_stalls();
    int seed;
    int pairs;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_seed(seed);
    power_on();
    load_case("workload");
    program_case(1'b0);
    expect_dump = 0;
    case_dumps_base = dumps_done;
    ready_random = 1'b1;
    host.write(A_CONTROL, 32'h3);
    pairs = int'(case_memory[dump_base(0) + 3][63:0]);
    feed_start(0, int'(case_header(H_PAIRS)), 1'b1, 3 + random_below(20));
    wait_dumps(case_dumps_base + 1, 80000, "stalls");
    check(feed_next == pairs, $sformatf("%0d pairs taken before the dump ended under stalls, expected %0d", feed_next, pairs));
    wait_taken(int'(case_header(H_PAIRS)), 4000, "next integration after the dump under stalls");
    host.read_check(A_DUMP_COUNT, 32'h1, "DUMP_COUNT");
    host.read_check(A_FRAME_ERRORS, 32'h0, "FRAME_ERRORS after pairs ahead of the first start of pulse");
    check_table(dump_base(0) + DUMP_TABLE_NEW, "angle table after the dump");
    core_cycles(200);
    check(dumps_done == case_dumps_base + 1 && word_count == 0, "words arrived after the dump");
  endtask

  // fullscale: full-scale samples at 0, +-45 and +-135 degrees, turned by non-zero angles
  task automatic test_fullscale();
    power_on();
    load_case("fullscale");
    program_case(1'b0);
    expect_dump = 0;
    case_dumps_base = dumps_done;
    host.write(A_CONTROL, {30'h0, case_header(H_ESTIMATE) != 0, 1'b1});
    feed_start(0, int'(case_header(H_PAIRS)));
    wait_dumps(case_dumps_base + 1, 20000, "fullscale");
    check_table(dump_base(0) + DUMP_TABLE_NEW, "angle table after the dump");
  endtask

  // framing: early and late start of pulse, FRAME_ERRORS and the interrupt
  task automatic test_framing();
    // the flagged pairs of the three early starts, then the first discarded pair of each late start
    int error_pairs [5] = '{33, 117, 137, 201, 270};
    power_on();
    load_case("framing");
    program_case(1'b0);
    host.write(A_IRQ_ENABLE, 32'h1);
    expect_dump = 0;
    case_dumps_base = dumps_done;
    host.write(A_CONTROL, 32'h3);
    feed_start(0, int'(case_header(H_PAIRS)));

    // the interrupt follows each framing error, and is cleared before the next one
    foreach (error_pairs[number]) begin
      wait (feed_next > error_pairs[number]);
      check_irq_after(taken_time[error_pairs[number]], $sformatf("the framing error at pair %0d", error_pairs[number]));
      if (number == $size(error_pairs) - 1) break;
      host.write(A_IRQ_STATUS, 32'h1);
      reg_cycles(5);
      check(reg_irq === 1'b0 && feed_next <= error_pairs[number + 1],
            $sformatf("reg_irq %b after clearing IRQ_STATUS.framing, %0d pairs taken", reg_irq, feed_next));
    end

    wait_dumps(case_dumps_base + 3, 40000, "framing");
    wait_taken(int'(case_header(H_PAIRS)), 2000, "pairs after the last dump");
    core_cycles(40);
    host.read_check(A_FRAME_ERRORS, 32'(case_header(H_FRAME_ERRORS)), "FRAME_ERRORS");
    host.read_check(A_IRQ_STATUS, 32'h3, "IRQ_STATUS");
    host.read_check(A_DUMP_COUNT, 32'h3, "DUMP_COUNT");
    host.read_check(A_DUMP_COUNT, 32'h0, "DUMP_COUNT read again");
    check(reg_irq === 1'b1, "reg_irq is low with IRQ_STATUS.framing and its enable set");

    // enable, status and clear
    host.write(A_IRQ_ENABLE, 32'h0);
    reg_cycles(5);
    check(reg_irq === 1'b0, "reg_irq stays high with its enable cleared");
    host.write(A_IRQ_ENABLE, 32'h1);
    reg_cycles(5);
    check(reg_irq === 1'b1, "reg_irq did not rise again with its enable set");
    host.write(A_IRQ_STATUS, 32'h2);
    host.read_check(A_IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing dump_done");
    reg_cycles(5);
    check(reg_irq === 1'b1, "reg_irq fell when another status bit was cleared");
    host.write(A_IRQ_STATUS, 32'h1);
    host.read_check(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing framing");
    reg_cycles(5);
    check(reg_irq === 1'b0, "reg_irq stays high after IRQ_STATUS.framing was cleared");
    host.write(A_FRAME_ERRORS, 32'h1234);
    host.read_check(A_FRAME_ERRORS, 32'h0, "FRAME_ERRORS after a write");
    check_table(FINAL_TABLE_BASE, "angle table after the last dump");
  endtask

  // rotation: closed loop over three integrations at shift 0 and at shift 2
  task automatic check_rotation(int number, int shift);
    real phase [GATES];
    bit above_threshold [GATES];
    real residual;
    real previous;
    real tolerance;
    int base;
    tolerance = 16.0;
    base = dump_base(number);
    for (int gate = 0; gate < all_gates; gate++) begin
      phase[gate] = word_phase_code(dump_words[word_index(2, gate, 0)]);
      above_threshold[gate] = word_magnitude(dump_words[word_index(2, gate, 0)]) * CORDIC_GAIN > 1.2 * real'(case_header(H_THRESHOLD));
    end

    // gate 0 is seeded with its own phase, plus the angle it was derotated by
    check(absolute(code_difference(real'(case_code(base + DUMP_TABLE_NEW)),
                                   phase[0] + real'(case_code(base + DUMP_TABLE_USED)))) <= tolerance,
          $sformatf("rotation%0d dump %0d: gate 0 angle %0d is not its measured phase %0.1f", shift, number,
                    case_code(base + DUMP_TABLE_NEW), phase[0] + real'(case_code(base + DUMP_TABLE_USED))));
    if (number == 0) return;

    // the residual LR phase goes to zero
    previous = 0.0;
    for (int gate = 0; gate < all_gates; gate++) begin
      if (!above_threshold[gate]) continue;
      residual = absolute(code_difference(phase[gate], 0.0));
      if (shift == 0 || gate < 32) begin
        check(residual <= tolerance, $sformatf("rotation%0d dump %0d gate %0d: residual phase %0.1f", shift, number, gate, residual));
      end else if (gate > 32) begin
        check(residual <= 0.8 * previous + tolerance,
              $sformatf("rotation%0d dump %0d gate %0d: residual %0.1f does not shrink from %0.1f", shift, number, gate, residual, previous));
      end
      previous = residual;
    end
    check(absolute(code_difference(phase[GATES - 1], 0.0)) <= tolerance,
          $sformatf("rotation%0d dump %0d: residual at gate 63 is %0.1f", shift, number, phase[GATES - 1]));
  endtask

  task automatic test_rotation();
    int shifts [2] = '{0, 2};
    power_on();
    foreach (shifts[series]) begin
      if (series > 0) begin
        #(1.7);
        pulse_core_reset(CORE_RESET_MIN);
        reg_cycles(4);
      end
      load_case($sformatf("rotation%0d", shifts[series]));
      program_case(1'b0);
      expect_dump = 0;
      case_dumps_base = dumps_done;
      host.write(A_CONTROL, 32'h3);
      for (int number = 0; number < 3; number++) begin
        feed_start(number * GATES, (number + 1) * GATES);
        wait_dumps(case_dumps_base + number + 1, 20000, $sformatf("rotation%0d", shifts[series]));
        check_rotation(number, shifts[series]);
        check_table(dump_base(number) + DUMP_TABLE_NEW, $sformatf("rotation%0d after dump %0d", shifts[series], number));
      end
    end
  endtask

  // registers: reset values, access types, unmapped addresses and the documented collisions
  typedef struct {
    logic [15:0] address;
    logic [31:0] reset;
    logic [31:0] writable;
    string name;
  } register_t;

  register_t registers [10] = '{
    '{A_ID, 32'hx, 32'h0, "ID"},
    '{A_CONTROL, 32'h0, 32'h3, "CONTROL"},
    '{A_STATUS, 32'h1, 32'h0, "STATUS"},
    '{A_INTEGRATION, 32'h0, 32'hFF, "INTEGRATION"},
    '{A_ESTIMATOR, 32'h0, 32'hF, "ESTIMATOR"},
    '{A_THRESHOLD, 32'h0, 32'hFFFF_FFFF, "THRESHOLD"},
    '{A_FRAME_ERRORS, 32'h0, 32'h0, "FRAME_ERRORS"},
    '{A_IRQ_STATUS, 32'h0, 32'h0, "IRQ_STATUS"},
    '{A_IRQ_ENABLE, 32'h0, 32'h3, "IRQ_ENABLE"},
    '{A_DUMP_COUNT, 32'h0, 32'h0, "DUMP_COUNT"}
  };

  task automatic check_all_registers(logic [31:0] values [10], string what);
    foreach (registers[index]) host.read_check(registers[index].address, values[index], {what, ": ", registers[index].name});
  endtask

  // Time after which reg_clk and core_clk rise in the same phase again, or 0 if there is none
  function automatic realtime common_clock_period();
    for (int periods = 1; periods <= 1000; periods++) begin
      if (absolute(real'(periods) * REG_PERIOD / core_period - real'($rtoi(real'(periods) * REG_PERIOD / core_period + 0.5))) < 1.0e-6) begin
        return real'(periods) * REG_PERIOD;
      end
    end
    return 0.0;
  endfunction

  // STATUS.idle in the cycle after a pair is taken
  // A STATUS read cannot be timed from the ports, so a CONTROL write raised at the same phase of reg_clk and
  // core_clk stands in for it: the write executes in the cycle before the edge at which the enable changes,
  // which is one edge before sample_ready falls. Requests that are a whole common period of the two clocks
  // apart execute at the same offset from their request.
  task automatic status_idle_at_take();
    logic [31:0] data;
    bit ok;
    realtime common_period;
    realtime origin;
    realtime ready_fall;
    realtime execute_edge;
    realtime take_edge;
    int shift;
    int offsets [3] = '{-2, -1, 0};

    common_period = common_clock_period();
    check(common_period > 0.0, $sformatf("no common period of reg_clk and core_clk at %0.3f ns", core_period));
    if (common_period == 0.0) return;

    host.write(A_INTEGRATION, 32'hFF);
    host.write(A_CONTROL, 32'h1);
    wait_idle(20, "before the STATUS timing");

    // Calibration write
    host.claim();
    @(negedge reg_clk);
    origin = $realtime;
    host.request_now(1'b1, A_CONTROL, 32'h0);
    ready_fall = 0.0;
    fork
      begin
        @(negedge sample_ready);
        ready_fall = $realtime;
      end
      begin
        host.wait_ack(data, ok);
      end
    join
    host.finish();
    host.give_back();
    check(ok && ready_fall > origin, $sformatf("CONTROL write for the STATUS timing: ack %b, sample_ready fell at %0.1f ns", ok, ready_fall));
    execute_edge = ready_fall - core_period;

    // Pairs taken two cycles, one cycle and zero cycles before the end of the read's cycle
    foreach (offsets[index]) begin
      host.write(A_CONTROL, 32'h1);
      wait_idle(20, "between the STATUS timing reads");
      shift = int'($ceil(($realtime + 2.0 * REG_PERIOD - origin) / common_period));
      host.claim();
      #(origin + real'(shift) * common_period - $realtime);
      host.request_now(1'b0, A_STATUS, '0);
      take_edge = execute_edge + real'(shift) * common_period + real'(offsets[index]) * core_period;
      fork
        begin
          #(take_edge - 1.0 - $realtime);
          check(sample_ready === 1'b1, $sformatf("sample_ready low at %0.1f ns with the correlator enabled and idle", take_edge));
          sample_sop = 1'b0;
          sample_valid = 1'b1;
          #2.0;
          sample_valid = 1'b0;
        end
        begin
          host.wait_ack(data, ok);
        end
      join
      host.finish();
      host.give_back();
      check(ok && data[0] === (offsets[index] == 0),
            $sformatf("STATUS %h read with a pair taken %0d cycles before the end of the read's cycle (ack %b)", data, -offsets[index], ok));
    end
    host.write(A_CONTROL, 32'h0);
    wait_idle(20, "after the STATUS timing");
  endtask

  task automatic test_registers();
    logic [31:0] values [10];
    logic [31:0] data;
    logic [31:0] pattern;
    logic [15:0] unmapped [] = '{16'h000A, 16'h000F, 16'h0010, 16'h001F, 16'h0020, 16'h003F, 16'h0080, 16'h00C0,
                                 16'h00FF, 16'h0100, 16'h0141, 16'h0201, 16'h1000, 16'h4040, 16'h8000, 16'h8001,
                                 16'h8040, 16'hC07F, 16'hFFFF};
    logic [25:0] status;
    realtime capture;
    int held_gate;
    power_on();

    // reset values
    foreach (registers[index]) values[index] = registers[index].reset;
    check_all_registers(values, "reset value");
    for (int gate = 0; gate < all_gates; gate++) host.read_check(A_ANGLE + 16'(gate), 32'h0, $sformatf("ANGLE[%0d] reset value", gate));

    // writable fields; read-only registers ignore writes
    foreach (registers[index]) begin
      if (registers[index].address == A_FRAME_ERRORS || registers[index].address == A_IRQ_STATUS) continue;
      host.write(registers[index].address, 32'hFFFF_FFFF);
      host.read_check(registers[index].address, registers[index].writable == 0 ? registers[index].reset : registers[index].writable,
                      {registers[index].name, " after writing all ones"});
      pattern = 32'hA5C3_5A3C & registers[index].writable;
      if (registers[index].writable != 0) begin
        host.write(registers[index].address, 32'hA5C3_5A3C);
        host.read_check(registers[index].address, pattern, {registers[index].name, " after writing a pattern"});
        host.write(registers[index].address, 32'h0);
        host.read_check(registers[index].address, 32'h0, {registers[index].name, " after writing zero"});
      end
    end
    for (int gate = 0; gate < all_gates; gate++) host.write(A_ANGLE + 16'(gate), {16'hFFFF, 16'(gate * 1031 + 17)});
    for (int gate = 0; gate < all_gates; gate++) host.read_check(A_ANGLE + 16'(gate), {16'h0, 16'(gate * 1031 + 17)}, $sformatf("ANGLE[%0d]", gate));
    host.write(A_ESTIMATOR, 32'h5);
    host.write(A_THRESHOLD, 32'h1357_9BDF);
    host.write(A_IRQ_ENABLE, 32'h1);
    foreach (registers[index]) values[index] = registers[index].reset;
    values[4] = 32'h5;
    values[5] = 32'h1357_9BDF;
    values[8] = 32'h1;

    // unmapped addresses read zero and ignore writes
    foreach (unmapped[index]) host.read_check(unmapped[index], 32'h0, $sformatf("unmapped %h", unmapped[index]));
    foreach (unmapped[index]) host.write(unmapped[index], 32'hFFFF_FFFF);
    check_all_registers(values, "after writes to unmapped addresses");
    for (int gate = 0; gate < all_gates; gate++) host.read_check(A_ANGLE + 16'(gate), {16'h0, 16'(gate * 1031 + 17)}, $sformatf("ANGLE[%0d] after unmapped writes", gate));
    for (int gate = 0; gate < all_gates; gate++) shadow_table[gate] = 16'(gate * 1031 + 17);

    // FRAME_ERRORS clears on any write, IRQ_STATUS clears by writing ones
    load_case("short");
    host.write(A_INTEGRATION, 32'hFF);
    host.write(A_CONTROL, 32'h1);
    feed_start(0, 1);
    wait_taken(1, 200, "first start of pulse");
    feed_start(0, 1);
    wait_taken(1, 200, "second start of pulse");
    check_irq_after(taken_time[0], "an early start of pulse");
    host.read_check(A_FRAME_ERRORS, 32'h1, "FRAME_ERRORS after one early start of pulse");
    host.read_check(A_IRQ_STATUS, 32'h1, "IRQ_STATUS after a framing error");
    host.write(A_IRQ_STATUS, 32'h0);
    host.read_check(A_IRQ_STATUS, 32'h1, "IRQ_STATUS after writing zero");
    host.write(A_IRQ_STATUS, 32'h2);
    host.read_check(A_IRQ_STATUS, 32'h1, "IRQ_STATUS after writing one to dump_done");
    host.write(A_FRAME_ERRORS, 32'h0);
    host.read_check(A_FRAME_ERRORS, 32'h0, "FRAME_ERRORS after a write of zero");
    host.write(A_ID, 32'h0);
    host.write(A_STATUS, 32'h0);
    host.write(A_DUMP_COUNT, 32'hFFFF);
    host.read_check(A_IRQ_STATUS, 32'h1, "IRQ_STATUS after writes to read-only registers");
    host.write(A_IRQ_STATUS, 32'h1);
    host.read_check(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing one to framing");
    reg_cycles(5);
    check(reg_irq === 1'b0, "reg_irq stays high after IRQ_STATUS was cleared");
    host.write(A_CONTROL, 32'h0);
    feed_stop(1'b1);
    wait_idle(20, "after the framing error");
    host.write(A_IRQ_ENABLE, 32'h0);

    // ANGLE writes while pairs flow and during a dump
    load_case("angleflow");
    program_case(1'b0);
    expect_dump = 0;
    case_dumps_base = dumps_done;
    events_done = 1'b0;
    host.write(A_CONTROL, 32'h3);
    fork
      run_events();
    join_none
    feed_start(0, int'(case_header(H_PAIRS)));
    wait (word_count > 0 || dumps_done > case_dumps_base);
    host.read(A_STATUS, data);
    check(data[1] === 1'b1 && data[0] === 1'b0, $sformatf("STATUS %h during a dump", data));
    check(dumps_done == case_dumps_base, "a STATUS read during a dump was held until the dump ended");
    wait (events_done);
    check(lr_end_time > 0 && host.ack_time > lr_end_time + core_period,
          $sformatf("ANGLE write during a dump acknowledged at %0.1f ns, before the last LR lag-0 word at %0.1f ns", host.ack_time, lr_end_time));
    held_gate = -1;
    for (int gate = GATES - 1; gate >= 0; gate--) begin
      if (gate != 7 && case_code(dump_base(0) + DUMP_TABLE_USED + gate) != case_code(dump_base(0) + DUMP_TABLE_NEW + gate)) held_gate = gate;
    end
    wait_dumps(case_dumps_base + 1, 20000, "angleflow");
    check_table(FINAL_TABLE_BASE, "angle table after writes during traffic and a dump");

    // an ANGLE read in a dump returns the estimator's value
    program_case(1'b0);
    expect_dump = 0;
    case_dumps_base = dumps_done;
    events_done = 1'b0;
    host.write(A_CONTROL, 32'h3);
    fork
      run_events();
    join_none
    feed_start(0, int'(case_header(H_PAIRS)));
    wait (word_count > 0);
    host.read(A_ANGLE + 16'(held_gate), data);
    check(lr_end_time > 0 && host.ack_time > lr_end_time + core_period, "ANGLE read during a dump was not held until the angle update ended");
    check(data[15:0] === case_code(dump_base(0) + DUMP_TABLE_NEW + held_gate),
          $sformatf("ANGLE[%0d] read during a dump gives %h, the updated value is %h", held_gate, data, case_code(dump_base(0) + DUMP_TABLE_NEW + held_gate)));
    wait_dumps(case_dumps_base + 1, 20000, "angleflow again");
    wait (events_done);
    host.write(A_CONTROL, 32'h0);
    feed_stop(1'b1);
    wait_idle(20, "after angleflow");

    // INTEGRATION during an integration, ESTIMATOR and THRESHOLD during a dump
    #(2.3);
    pulse_core_reset(CORE_RESET_MIN);
    reg_cycles(4);
    host.read_check(A_CONTROL, 32'h0, "CONTROL after a core reset");
    load_case("lengthchange");
    program_case(1'b0);
    expect_dump = 0;
    case_dumps_base = dumps_done;
    events_done = 1'b0;
    host.write(A_CONTROL, 32'h3);
    fork
      run_events();
    join_none
    feed_start(0, int'(case_memory[dump_base(0) + 3][63:0]));
    wait_dumps(case_dumps_base + 1, 20000, "lengthchange first");
    wait (events_done);
    check_table(dump_base(0) + DUMP_TABLE_NEW, "after the first integration of lengthchange");
    host.read_check(A_INTEGRATION, 32'h0, "INTEGRATION");
    host.read_check(A_ESTIMATOR, 32'h3, "ESTIMATOR");
    feed_end = int'(case_header(H_PAIRS));
    wait_dumps(case_dumps_base + 2, 20000, "lengthchange second");
    check_table(dump_base(1) + DUMP_TABLE_NEW, "after the second integration of lengthchange");
    core_cycles(600);
    check(dumps_done == case_dumps_base + 2 && word_count == 0 && !offer_seen, "a third dump started");

    // clearing the enable abandons an integration, and a dump that runs finishes
    load_case("short");
    host.write(A_CONTROL, 32'h0);
    wait_idle(20, "before short");
    program_case(1'b0);
    expect_dump = -1;
    host.write(A_CONTROL, 32'h1);
    feed_start(0, int'(case_header(H_PAIRS)));
    wait (feed_next >= 30);
    feed_stop(1'b0);
    host.write(A_CONTROL, 32'h0);
    wait_idle(20, "after clearing the enable");
    data = feed_next;
    core_cycles(200);
    check(feed_next == data, "pairs were taken with the enable cleared");
    check(word_count == 0 && !offer_seen, "a dump started from an abandoned integration");
    feed_stop(1'b1);
    core_cycles(2);
    expect_dump = 0;
    case_dumps_base = dumps_done;
    host.write(A_CONTROL, 32'h1);
    feed_start(0, int'(case_header(H_PAIRS)));
    wait_dumps(case_dumps_base + 1, 20000, "after an abandoned integration");
    expect_dump = 0;
    case_dumps_base = dumps_done;
    feed_start(0, int'(case_header(H_PAIRS)));
    wait (word_count > 0);
    host.write(A_CONTROL, 32'h0);
    wait_dumps(case_dumps_base + 1, 20000, "dump with the enable cleared");
    wait_idle(20, "after the dump");
    host.read_check(A_DUMP_COUNT, 32'(dumps_done - dumps_at_reset), "DUMP_COUNT");

    // CONTROL.enable is ignored while MBIST runs; estimate is written
    feed_start(0, int'(case_header(H_PAIRS)));
    mbist_select();
    mbist_scan(1'b1, 24'hFFFFFF, status);
    host.write(A_CONTROL, 32'h3);
    host.read_check(A_CONTROL, 32'h2, "CONTROL after an enable write during MBIST");
    host.read(A_STATUS, data);
    check(data[2] === 1'b1, $sformatf("STATUS.mbist_busy is low during MBIST (STATUS %h)", data));
    mbist_wait_done(40, status, capture);
    check(status[25] === 1'b0 && status[23:0] === 24'h0, $sformatf("MBIST status %h", status));
    check(feed_next == 0, "a pair was taken during MBIST");
    host.read_check(A_CONTROL, 32'h2, "CONTROL after MBIST");
    host.read(A_STATUS, data);
    check(data[2] === 1'b0, $sformatf("STATUS.mbist_busy is high after MBIST (STATUS %h)", data));
    feed_stop(1'b1);
    status_idle_at_take();
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets: each reset alone, in traffic and in every cycle of a crossing
  int mbist_visible = 0;
  int trial_outcomes [2] = '{0, 0};
  int cut_outcomes [3] = '{0, 0, 0};

  task automatic resets_in_traffic();
    logic [31:0] data;
    bit ok;
    logic [63:0] idcode;
    load_case("short");

    // core reset during a dump
    program_case(1'b1);
    expect_dump = -1;
    feed_start(0, int'(case_header(H_PAIRS)));
    wait_words(1000, 20000);
    #(0.3 + real'(random_below(60)) / 10.0);
    data = dumps_cut;
    core_rst_n = 1'b0;
    core_resets++;
    shadow_clear();
    #0.4;
    check(sample_ready === 1'b0 && result_valid === 1'b0, "sample_ready or result_valid stays high in a core reset");
    check(dumps_cut == data + 1, "the dump in progress was not cut");
    feed_stop(1'b1);
    #(CORE_RESET_MIN - 0.4);

    // a register read and a sample pair in the first cycle after the release
    core_rst_n = 1'b1;
    host.claim();
    host.request_now(1'b0, A_CONTROL, '0);
    feed_start(0, int'(case_header(H_PAIRS)));
    feed_offer_now();
    host.wait_ack(data, ok);
    check(ok && data === 32'h0, $sformatf("CONTROL read in the first cycle after a core reset: ack %b data %h", ok, data));
    host.finish();
    host.give_back();
    core_cycles(40);
    check(feed_next == 0, "a pair was taken after a core reset, with the enable cleared");
    check(!offer_seen && word_count == 0, "result words after a core reset cut the dump");
    host.read_check(A_DUMP_COUNT, 32'h0, "DUMP_COUNT after a core reset");
    host.read_check(A_STATUS, 32'h1, "STATUS after a core reset");
    for (int gate = 0; gate < all_gates; gate++) begin
      if (case_code(TABLE_BASE + gate) != 0) host.read_check(A_ANGLE + 16'(gate), 32'h0, $sformatf("ANGLE[%0d] after a core reset", gate));
    end

    // the pair held since the release starts the integration once the correlator is enabled
    expect_dump = 0;
    case_dumps_base = dumps_done;
    program_case(1'b1);
    wait_dumps(case_dumps_base + 1, 20000, "integration from the pair offered at a core reset's release");
    expect_dump = -1;
    feed_stop(1'b1);

    // core reset while pairs flow
    program_case(1'b1);
    feed_start(0, int'(case_header(H_PAIRS)));
    wait (feed_next >= 30);
    #(0.3 + real'(random_below(60)) / 10.0);
    pulse_core_reset(CORE_RESET_MIN);
    feed_stop(1'b1);
    core_cycles(300);
    check(!offer_seen && word_count == 0, "result words after a core reset in traffic");

    // register-port and TAP resets alone while a whole integration runs
    program_case(1'b0);
    expect_dump = 0;
    case_dumps_base = dumps_done;
    host.write(A_CONTROL, 32'h1);
    feed_start(0, int'(case_header(H_PAIRS)));
    wait (feed_next >= 20);
    host.claim();
    host.request(1'b0, A_INTEGRATION, '0);
    #(25.0 + real'(random_below(200)) / 10.0);
    pulse_reg_reset(REG_RESET_MIN, 1'b1);
    host.request_now(1'b0, A_CONTROL, '0);
    host.wait_ack(data, ok);
    check(ok && data === 32'h1, $sformatf("CONTROL read in the first cycle after a register-port reset: ack %b data %h", ok, data));
    host.finish();
    host.give_back();

    wait (feed_next >= 40);
    fork
      begin
        tap.scan_dr(32, '0, idcode);
      end
      begin
        #(TCK_PERIOD * 5.0 + 3.7);
        pulse_tap_reset(TAP_RESET_MIN);
      end
    join
    first_cycle_idcode("trst_n in a scan");
    wait_dumps(case_dumps_base + 1, 20000, "integration with register-port and TAP resets");
    host.read_check(A_DUMP_COUNT, 32'h1, "DUMP_COUNT after resets of other domains");
    host.write(A_CONTROL, 32'h0);
    feed_stop(1'b1);
    wait_idle(20, "after resets in traffic");

    // register-port reset while an ANGLE write waits for the angle update, then a read at once
    program_case(1'b0);
    expect_dump = 0;
    case_dumps_base = dumps_done;
    host.write(A_CONTROL, 32'h3);
    feed_start(0, int'(case_header(H_PAIRS)));
    wait (word_count > 0);
    host.claim();
    host.request(1'b1, A_ANGLE + 16'd5, 32'h0000_1357);

    // An access that is not held completes in about ten reg_clk cycles, so by twelve the write has crossed
    reg_cycles(12);
    check(reg_ack === 1'b0, "ANGLE write in a dump acknowledged before the angle update ended");
    pulse_reg_reset(REG_RESET_MIN, 1'b1);
    host.request_now(1'b0, A_THRESHOLD, '0);
    host.wait_ack(data, ok);
    check(ok && data === 32'(case_header(H_THRESHOLD)),
          $sformatf("THRESHOLD read after a register-port reset cut a waiting ANGLE write: ack %b data %h", ok, data));
    host.finish();
    host.give_back();
    wait_dumps(case_dumps_base + 1, 20000, "dump with a register-port reset");
    host.read_check(A_ANGLE + 16'd5, 32'h0000_1357, "ANGLE[5] after its write lost the acknowledge to a register-port reset");
    shadow_known = 1'b0;
    host.write(A_CONTROL, 32'h0);
    feed_stop(1'b1);
    wait_idle(20, "after a register-port reset in a dump");
  endtask

  // A core reset starting in every reg_clk cycle of a register transfer. The access is cut when reg_ack has not
  // risen within three reg_clk cycles of the reset's start, and must then run once after it.
  task automatic core_reset_in_transfer(int offset, bit write_access, real length);
    logic [31:0] marker;
    logic [31:0] data;
    bit ok;
    bit cut;
    realtime reset_at;
    marker = 32'h5A00_0000 | (offset << 8) | write_access;
    host.write(A_CONTROL, 32'h2);
    host.write(A_THRESHOLD, 32'h0000_1234);
    host.claim();
    host.request(write_access, write_access ? A_THRESHOLD : A_CONTROL, marker);
    reset_at = host.request_time + real'(offset) * REG_PERIOD + 0.5 + real'(random_below(190)) / 10.0;
    fork
      begin
        #(reset_at - $realtime);
        pulse_core_reset(length);
      end
    join_none
    host.wait_ack(data, ok);
    check(ok, $sformatf("core reset %0d cycles into a %s: never acknowledged", offset, write_access ? "write" : "read"));
    cut = host.ack_rise_time > reset_at + 3.0 * REG_PERIOD;
    cut_outcomes[cut ? 2 : (host.ack_rise_time > reset_at ? 1 : 0)]++;
    if (cut) begin
      check(host.ack_rise_time > reset_at + length,
            $sformatf("core reset of %0.0f ns %0d cycles into a %s: reg_ack rose %0.1f ns after its start", length, offset,
                      write_access ? "write" : "read", host.ack_rise_time - reset_at));
    end
    host.finish();
    host.give_back();
    while ($realtime < reset_at + length + 1.0) reg_cycles(1);
    if (write_access) begin
      host.read_check(A_THRESHOLD, cut ? marker : 32'h0,
                      $sformatf("THRESHOLD after a core reset %0d cycles into its write (cut %b)", offset, cut));
    end else begin
      check(data === (cut ? 32'h0 : 32'h2), $sformatf("read cut by a core reset %0d cycles in gives %h (cut %b)", offset, data, cut));
    end
    host.read_check(A_CONTROL, 32'h0, "CONTROL after a core reset");

    // no replay later
    host.write(A_THRESHOLD, 32'hC0DE_0000 | offset);
    reg_cycles(40);
    host.read_check(A_THRESHOLD, 32'hC0DE_0000 | offset, "THRESHOLD some time after a core reset");
  endtask

  task automatic reg_reset_in_transfer(int offset, bit hold_request);
    logic [31:0] marker;
    logic [31:0] previous;
    logic [31:0] data;
    bit ok;
    bit acked;
    realtime reset_at;
    marker = 32'h3C00_0000 | (offset << 8) | hold_request;
    previous = 32'h0000_2000 | offset;
    host.write(A_THRESHOLD, previous);
    host.claim();
    host.request(1'b1, A_THRESHOLD, marker);
    reset_at = host.request_time + real'(offset) * REG_PERIOD + 0.5 + real'(random_below(190)) / 10.0;
    acked = 1'b0;
    while ($realtime + REG_PERIOD < reset_at) begin
      reg_cycles(1);
      if (reg_ack === 1'b1 && !acked) begin
        acked = 1'b1;
        host.abandon();
      end
    end
    #(reset_at - $realtime);
    pulse_reg_reset(REG_RESET_MIN, !hold_request || acked);
    if (hold_request && !acked) begin
      host.wait_ack(data, ok);
      check(ok, $sformatf("request held through a register-port reset %0d cycles in was not acknowledged", offset));
      host.finish();
      host.request(1'b0, A_THRESHOLD, '0);
    end else begin
      host.request_now(1'b0, A_THRESHOLD, '0);
    end
    host.wait_ack(data, ok);
    check(ok, "read after a register-port reset was not acknowledged");
    host.finish();
    host.give_back();
    if (acked || hold_request) begin
      check(data === marker, $sformatf("THRESHOLD %h after a register-port reset %0d cycles into its write, expected %h", data, offset, marker));
    end else begin
      check(data === marker || data === previous,
            $sformatf("THRESHOLD %h after a register-port reset %0d cycles into its write, expected %h or %h", data, offset, marker, previous));
    end

    // no spurious access later
    host.write(A_THRESHOLD, 32'hBEEF_0000 | offset);
    reg_cycles(40);
    host.read_check(A_THRESHOLD, 32'hBEEF_0000 | offset, "THRESHOLD some time after a register-port reset");
  endtask

  task automatic tap_reset_in_transfer(int offset);
    logic [31:0] marker;
    logic [31:0] data;
    bit ok;
    realtime reset_at;
    bit tap_done;
    marker = 32'h6900_0000 | (offset << 8);
    host.claim();
    host.request(1'b1, A_THRESHOLD, marker);
    reset_at = host.request_time + real'(offset) * REG_PERIOD + 0.5 + real'(random_below(190)) / 10.0;
    tap_done = 1'b0;
    fork
      begin
        #(reset_at - $realtime);
        pulse_tap_reset(TAP_RESET_MIN);
        first_cycle_idcode("trst_n in a register write");
        tap_done = 1'b1;
      end
    join_none
    host.wait_ack(data, ok);
    check(ok, $sformatf("write with trst_n %0d cycles in was not acknowledged", offset));
    host.finish();
    host.give_back();
    wait (tap_done);
    host.read_check(A_THRESHOLD, marker, "THRESHOLD after a write during trst_n");
  endtask

  // A transfer takes about ten reg_clk cycles; the sweep covers a few more
  int transfer_cycles = 14;

  task automatic resets_in_register_transfers();
    logic [31:0] data;
    bit ok;
    for (int offset = 0; offset < transfer_cycles; offset++) begin
      core_reset_in_transfer(offset, 1'b1, CORE_RESET_MIN);
      core_reset_in_transfer(offset, 1'b0, CORE_RESET_MIN);
    end

    // longer core resets, which the register side sees well before they end
    for (int offset = 0; offset < transfer_cycles; offset++) begin
      core_reset_in_transfer(offset, 1'b1, CORE_RESET_MIN + 4.0 * REG_PERIOD);
      core_reset_in_transfer(offset, 1'b0, CORE_RESET_MIN + 4.0 * REG_PERIOD);
    end
    for (int offset = 0; offset < transfer_cycles; offset++) begin
      reg_reset_in_transfer(offset, 1'b0);
      reg_reset_in_transfer(offset, 1'b1);
    end
    note($sformatf("accesses with a core reset: %0d acknowledged before it, %0d in its first three reg_clk cycles, %0d cut",
                   cut_outcomes[0], cut_outcomes[1], cut_outcomes[2]));
    for (int offset = 0; offset < transfer_cycles; offset++) tap_reset_in_transfer(offset);

    // a core reset alone, then a read in the first reg_clk cycle after it
    for (int trial = 0; trial < 3; trial++) begin
      reg_cycles(1);
      #(2.0 + 6.1 * real'(trial));
      core_rst_n = 1'b0;
      core_resets++;
      shadow_clear();
      #(CORE_RESET_MIN);
      core_rst_n = 1'b1;
      host.claim();
      host.request_now(1'b0, A_ID, '0);
      host.wait_ack(data, ok);
      check(ok && data === expected_id, $sformatf("ID read in the first cycle after a core reset: ack %b data %h", ok, data));
      host.finish();
      host.give_back();
    end
  endtask

  // MBIST: the capture that first sees done, in tck periods after the Update-DR that started the run
  task automatic mbist_calibrate();
    logic [25:0] status;
    realtime update;
    realtime capture;
    int low;
    int high;
    int middle;
    mbist_select();
    mbist_scan(1'b1, 24'hFFFFFF, status);
    update = tap.update_time;
    mbist_wait_done(200, status, capture);
    check(status === {2'b01, 24'h0}, $sformatf("MBIST status %h after a full run", status));
    high = int'((capture - update) / TCK_PERIOD + 0.5);
    low = high - 32;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      mbist_scan(1'b1, 24'hFFFFFF, status, 1'b1);
      tap.leave_pause();
      update = tap.update_time;
      mbist_capture_at(update + real'(middle) * TCK_PERIOD, status, capture);
      if (status[24]) begin
        high = middle;
      end else begin
        low = middle;
        mbist_wait_done(200, status, capture);
      end
    end
    mbist_visible = high;
    note($sformatf("MBIST done is first seen %0d tck periods after the Update-DR that starts the run", mbist_visible));
  endtask

  // One run started from Pause-DR, with one domain reset at `offset` ns from the rising edge of tck that
  // enters Update-DR. expect_done: 0 never, 1 always, 2 either.
  task automatic mbist_trial(int domain, real offset, int expect_done, logic [23:0] mask, string what);
    logic [25:0] status;
    realtime update;
    realtime capture;
    bit reset_done;
    mbist_select();
    mbist_scan(1'b1, mask, status, 1'b1);
    update = tck_rise_time + 5.0 * TCK_PERIOD;
    reset_done = 1'b0;
    fork
      begin
        #(update + offset - $realtime);
        case (domain)
          0: pulse_core_reset(CORE_RESET_MIN);
          1: pulse_reg_reset(REG_RESET_MIN, 1'b0);
          default: pulse_tap_reset(TAP_RESET_MIN);
        endcase
        reset_done = 1'b1;
      end
    join_none
    tap.steps(1'b0, 3);
    tap.steps(1'b1, 2);
    if (domain != 2) check(tap.update_time == update, $sformatf("%s: Update-DR at %0.1f ns, planned %0.1f ns", what, tap.update_time, update));
    tap.steps(1'b0, 1);
    wait (reset_done);
    if (domain == 2) tap.reset_tap_by_tms();
    mbist_select();

    // no done from an earlier run before this one can have ended
    if (update + real'(mbist_visible - 8) * TCK_PERIOD > tck_rise_time + 40.0 * TCK_PERIOD) begin
      mbist_capture_at(update + real'(mbist_visible - 8) * TCK_PERIOD, status, capture);
      check(status[24] === 1'b0, $sformatf("%s: done set %0.0f ns after the start, before the run can end", what, capture - update));
    end
    mbist_capture_at(update + real'(mbist_visible + 4) * TCK_PERIOD, status, capture);
    check(status[25] === 1'b0 && status[23:0] === 24'h0, $sformatf("%s: MBIST status %h", what, status));
    if (expect_done != 2) begin
      check(status[24] === 1'(expect_done), $sformatf("%s: done is %b, expected %0d", what, status[24], expect_done));
    end
    trial_outcomes[status[24]]++;
  endtask

  task automatic resets_in_mbist_exchanges();
    real offset;
    int expect_done;
    logic [25:0] status;
    realtime update;
    realtime capture;
    logic [31:0] data;
    host.write(A_CONTROL, 32'h0);
    mbist_calibrate();

    // start exchange: the core reset in every core cycle around Update-DR
    for (offset = -110.0; offset <= 110.0; offset += core_period) begin
      if (offset + CORE_RESET_MIN + 4.0 * core_period < 0.0) expect_done = 1;
      else if (offset > TCK_PERIOD + 4.0 * core_period) expect_done = 0;
      else expect_done = 2;
      mbist_trial(0, offset, expect_done, 24'h00_003F << (6 * (int'(offset) & 3)), $sformatf("core reset at %0.1f ns from the start", offset));
    end
    for (offset = -120.0; offset <= 120.0; offset += TCK_PERIOD) begin
      mbist_trial(2, offset + 3.3, 0, 24'hFFFFFF, $sformatf("trst_n at %0.1f ns from the start", offset + 3.3));
      mbist_trial(1, offset + 7.7, 1, 24'hFFFFFF, $sformatf("reg_rst_n at %0.1f ns from the start", offset + 7.7));
    end

    // done exchange
    for (offset = real'(mbist_visible - 5) * TCK_PERIOD; offset <= real'(mbist_visible + 1) * TCK_PERIOD; offset += core_period) begin
      if (offset < real'(mbist_visible - 5) * TCK_PERIOD + 1.0) expect_done = 0;
      else if (offset > real'(mbist_visible) * TCK_PERIOD + TCK_PERIOD) expect_done = 1;
      else expect_done = 2;
      mbist_trial(0, offset, expect_done, 24'hFC0000 >> (6 * (int'(offset) & 3)), $sformatf("core reset at %0.1f ns from the start", offset));
    end
    for (offset = real'(mbist_visible - 5) * TCK_PERIOD; offset <= real'(mbist_visible + 1) * TCK_PERIOD; offset += TCK_PERIOD) begin
      mbist_trial(2, offset + 11.0, 0, 24'hFFFFFF, $sformatf("trst_n at %0.1f ns from the start", offset + 11.0));
      mbist_trial(1, offset + 17.0, 1, 24'hFFFFFF, $sformatf("reg_rst_n at %0.1f ns from the start", offset + 17.0));
    end

    // trst_n in a run, then a start on other macros: done belongs to the new run
    mbist_select();
    mbist_scan(1'b1, 24'h0000FF, status);
    update = tap.update_time;
    while ($realtime < update + real'(mbist_visible) * TCK_PERIOD / 2.0) core_cycles(1);
    pulse_tap_reset(TAP_RESET_MIN);
    tap.reset_tap_by_tms();
    mbist_select();
    mbist_scan(1'b0, '0, status);
    check(status === 26'h0, $sformatf("MBIST status %h after trst_n in a run", status));
    mbist_scan(1'b1, 24'hFF0000, status);
    capture = tap.update_time;
    mbist_capture_at(update + real'(mbist_visible + 2) * TCK_PERIOD, status, update);
    check(status[24] === 1'b0, "done set when the run that trst_n stopped would have ended");
    mbist_capture_at(capture + real'(mbist_visible - 3) * TCK_PERIOD, status, update);
    check(status[24] === 1'b0, "done set before the new run can have ended");
    mbist_capture_at(capture + real'(mbist_visible + 2) * TCK_PERIOD, status, update);
    check(status === {2'b01, 24'h0}, $sformatf("MBIST status %h after the run that followed trst_n", status));
    host.read(A_STATUS, data);
    check(data[2] === 1'b0, "STATUS.mbist_busy after the MBIST runs");
    note($sformatf("MBIST runs with a reset: %0d ended without done, %0d with done", trial_outcomes[0], trial_outcomes[1]));
  endtask

  task automatic test_resets();
    power_on();
    resets_in_traffic();
    resets_in_register_transfers();
    resets_in_mbist_exchanges();
  endtask

  // reset_all: every reset together from a random state, then a short workload
  task automatic test_reset_all();
    int seed;
    logic [31:0] data;
    bit ok;
    if (!$value$plusargs("seed=%d", seed)) seed = 7;
    random_seed(seed);

    // run from the random start with the resets held since power-up and the inputs moving. The design's
    // own assertions check invariants that a random state breaks, so no clock edge passes unreset.
    repeat (20 + random_below(40)) begin
      @(negedge core_clk);
      sample_valid = random_next() % 2;
      tap.drive(random_next() % 2, random_next() % 2);
    end
    #(real'(random_below(100)) / 10.0);

    // all together, each released at its own minimum
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    core_resets++;
    sample_valid = 1'b0;
    #0.4;
    check(sample_ready === 1'b0 && result_valid === 1'b0, "sample_ready or result_valid high in reset");
    check(reg_ack === 1'b0 && reg_rdata === 32'h0 && reg_irq === 1'b0, "register-port outputs high in reset");
    checking = 1'b1;
    host.monitor_on = 1'b1;
    shadow_clear();
    fork
      begin
        #(REG_RESET_MIN - 0.4);
        reg_rst_n = 1'b1;
        host.claim();
        host.request_now(1'b0, A_ID, '0);
        host.wait_ack(data, ok);
        check(ok && data === expected_id, $sformatf("ID read from the first cycle after the resets: ack %b data %h", ok, data));
        host.finish();
        host.give_back();
      end
      begin
        #(CORE_RESET_MIN - 0.4);
        core_rst_n = 1'b1;
        load_case("short");
        feed_start(0, 1);
        core_cycles(40);
        check(feed_next == 0, "a pair was taken after the resets with the enable cleared");
        feed_stop(1'b1);
      end
      begin
        #(TAP_RESET_MIN - 0.4 - 30.0);
        tap.monitor_on = 1'b1;
        #30.0;
        pulse_tap_reset(0.0);
        first_cycle_idcode("all resets");
      end
    join
    check(!offer_seen && word_count == 0, "result words after the resets");

    // reset values, then one short integration
    host.read_check(A_CONTROL, 32'h0, "CONTROL after the resets");
    host.read_check(A_STATUS, 32'h1, "STATUS after the resets");
    host.read_check(A_INTEGRATION, 32'h0, "INTEGRATION after the resets");
    host.read_check(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after the resets");
    host.read_check(A_DUMP_COUNT, 32'h0, "DUMP_COUNT after the resets");
    host.read_check(A_FRAME_ERRORS, 32'h0, "FRAME_ERRORS after the resets");
    for (int gate = 0; gate < all_gates; gate++) host.read_check(A_ANGLE + 16'(gate), 32'h0, $sformatf("ANGLE[%0d] after the resets", gate));
    program_case(1'b1);
    expect_dump = 0;
    case_dumps_base = dumps_done;
    feed_start(0, int'(case_header(H_PAIRS)));
    wait_dumps(case_dumps_base + 1, 20000, "short workload after the resets");
    host.read_check(A_DUMP_COUNT, 32'h1, "DUMP_COUNT after the short workload");
  endtask

  // tap: IDCODE, BYPASS, unknown instructions, Test-Logic-Reset and the tdo timing
  task automatic test_tap();
    logic [63:0] data_out;
    logic [63:0] pattern;
    logic [3:0] captured;
    logic [3:0] others [] = '{4'b0000, 4'b0010, 4'b0011, 4'b0100, 4'b0111, 4'b1001, 4'b1110};
    logic [25:0] status;
    power_on();

    // IDCODE is selected after reset; the tdi bits follow it out
    pattern = 64'h0123_4567_89AB_CDEF;
    tap.scan_dr(64, pattern, data_out);
    check(data_out[31:0] === expected_idcode, $sformatf("IDCODE after trst_n reads %h, expected %h", data_out[31:0], expected_idcode));
    check(data_out[63:32] === pattern[31:0], $sformatf("bits after IDCODE read %h, expected %h", data_out[63:32], pattern[31:0]));

    // a scan split by Pause-DR
    tap.scan_dr(12, 64'h0, data_out, 1'b1);
    check(data_out[11:0] === expected_idcode[11:0], "IDCODE bits before Pause-DR");
    tap.steps(1'b0, 3);
    tap.scan_dr(20, 64'h0, data_out);
    check(data_out[19:0] === expected_idcode[31:12], "IDCODE bits after Pause-DR");

    // BYPASS delays tdi by one cycle and captures 0
    tap.scan_ir(IR_BYPASS, captured);
    check(captured === IR_CAPTURE, $sformatf("Capture-IR loaded %b", captured));
    pattern = 64'hF0E1_D2C3_B4A5_9687;
    tap.scan_dr(40, pattern, data_out);
    check(data_out[0] === 1'b0, "BYPASS did not capture 0");
    check(data_out[39:1] === pattern[38:0], $sformatf("BYPASS passes %h, expected %h", data_out[39:1], pattern[38:0]));

    // every other code acts as BYPASS
    foreach (others[index]) begin
      tap.scan_ir(others[index], captured);
      check(captured === IR_CAPTURE, $sformatf("Capture-IR loaded %b", captured));
      pattern = {random_next(), random_next()};
      tap.scan_dr(24, pattern, data_out);
      check(data_out[0] === 1'b0 && data_out[23:1] === pattern[22:0],
            $sformatf("instruction %b does not act as BYPASS (%h)", others[index], data_out[23:0]));
    end

    // Test-Logic-Reset by tms selects IDCODE
    tap.scan_ir(IR_BYPASS, captured);
    tap.reset_tap_by_tms();
    tap.scan_dr(32, 64'h0, data_out);
    check(data_out[31:0] === expected_idcode,
          $sformatf("IDCODE after Test-Logic-Reset reads %h, expected %h", data_out[31:0], expected_idcode));

    // the MBIST register reads clear after reset, and an update without start changes nothing
    mbist_select();
    mbist_scan(1'b0, 24'hFFFFFF, status);
    check(status === 26'h0, $sformatf("MBIST register reads %h after reset", status));
    mbist_scan(1'b0, 24'h0, status);
    check(status === 26'h0, $sformatf("MBIST register reads %h after an update without start", status));

    // trst_n with tck stopped
    tap.scan_ir(IR_BYPASS, captured);
    @(negedge tck);
    tck_running = 1'b0;
    #(2.0 * TCK_PERIOD);
    pulse_tap_reset(TAP_RESET_MIN);
    #(TCK_PERIOD);
    tck_running = 1'b1;
    first_cycle_idcode("trst_n with tck stopped");

    // how many rising edges of tck the TAP ignores after trst_n, for the report
    tap.monitor_on = 1'b0;
    for (int ignored = 0; ignored < 6; ignored++) begin
      pulse_tap_reset(TAP_RESET_MIN);
      tap.steps(1'b0, ignored);
      tap.scan_dr(32, 64'h0, data_out);
      tap.reset_tap_by_tms();
      if (data_out[31:0] === expected_idcode) begin
        note($sformatf("after trst_n an IDCODE scan reads right when it starts %0d tck cycles later", ignored));
        break;
      end
    end
    tap.monitor_on = 1'b1;
    tap.scan_ir(IR_IDCODE, captured);
    tap.scan_dr(32, 64'h0, data_out);
    check(data_out[31:0] === expected_idcode, $sformatf("IDCODE instruction reads %h, expected %h", data_out[31:0], expected_idcode));
  endtask

  // The MBIST start and done crossings against a core reset. A run that a core reset cuts with tck stopped
  // reports nothing, even when the TAP's tag has come round to the last reported run's. A core reset with tck
  // stopped leaves a cleared MBIST register clear. A start whose Update-DR comes while the core is in reset
  // still ends in done.
  task automatic core_reset_with_tck_stopped();
    @(negedge tck);
    tck_running = 1'b0;
    #(2.0 * TCK_PERIOD);
    pulse_core_reset(CORE_RESET_MIN);
    #(4.0 * TCK_PERIOD);
    tck_running = 1'b1;
    tap.steps(1'b0, 12);
  endtask

  task automatic mbist_against_core_reset();
    logic [25:0] status;
    realtime capture;
    host.write(A_CONTROL, 32'h0);

    // from both resets, a run on macro 0, then trst_n, so that the next start carries that run's tag again
    pulse_core_reset(CORE_RESET_MIN);
    reg_cycles(4);
    pulse_tap_reset(TAP_RESET_MIN);
    tap.reset_tap_by_tms();
    mbist_select();
    mbist_scan(1'b1, 24'h000001, status);
    mbist_wait_done(100, status, capture);
    check(status === {2'b01, 24'h0}, $sformatf("MBIST status %h after a run on macro 0", status));
    pulse_tap_reset(TAP_RESET_MIN);
    tap.reset_tap_by_tms();
    mbist_select();

    // a run on macro 5 that a core reset cuts while tck is stopped
    mbist_scan(1'b1, 24'h000020, status);
    core_cycles(400);
    core_reset_with_tck_stopped();
    mbist_scan(1'b0, '0, status);
    check(status === 26'h0, $sformatf("MBIST status %h after a core reset with tck stopped cut the run", status));

    // four starts after trst_n, with a core reset after the first, leave an odd done toggle and the TAP's
    // reset tag on the last result; trst_n then clears the register
    pulse_core_reset(CORE_RESET_MIN);
    reg_cycles(4);
    pulse_tap_reset(TAP_RESET_MIN);
    tap.reset_tap_by_tms();
    mbist_select();
    for (int run = 0; run < 4; run++) begin
      mbist_scan(1'b1, 24'h000001 << (6 * run), status);
      mbist_wait_done(100, status, capture);
      check(status === {2'b01, 24'h0}, $sformatf("MBIST status %h after run %0d", status, run));
      if (run == 0) begin
        pulse_core_reset(CORE_RESET_MIN);
        reg_cycles(4);
      end
    end
    pulse_tap_reset(TAP_RESET_MIN);
    tap.reset_tap_by_tms();
    mbist_select();
    mbist_scan(1'b0, '0, status);
    check(status === 26'h0, $sformatf("MBIST status %h after trst_n", status));
    core_reset_with_tck_stopped();
    mbist_scan(1'b0, '0, status);
    check(status === 26'h0, $sformatf("MBIST status %h after trst_n and a core reset with tck stopped, with no start", status));

    // a start whose Update-DR comes while the core is held in reset
    core_rst_n = 1'b0;
    core_resets++;
    shadow_clear();
    reg_cycles(4);
    mbist_scan(1'b1, 24'hFFFFFF, status);
    #(100.0);
    core_rst_n = 1'b1;
    reg_cycles(4);
    mbist_wait_done(40, status, capture);
    check(status[23:0] === 24'h0, $sformatf("MBIST status %h after a start during a core reset", status));

    // and a plain run after it all
    mbist_scan(1'b1, 24'hFFFFFF, status);
    mbist_wait_done(100, status, capture);
    check(status === {2'b01, 24'h0}, $sformatf("MBIST status %h after a full run", status));
  endtask

  // mbist: all 24 macros through the TAP, with samples and an enable write during the run
  task automatic test_mbist();
    logic [25:0] status;
    logic [31:0] data;
    realtime update;
    realtime capture;
    realtime first_update;
    realtime run_time;
    logic [63:0] idcode;
    power_on();
    load_case("short");

    // IDCODE first, as on the final netlist
    tap.scan_dr(32, 64'h0, idcode);
    check(idcode[31:0] === expected_idcode, $sformatf("IDCODE after trst_n reads %h, expected %h", idcode[31:0], expected_idcode));

    // a full run with pairs on offer and an enable write
    mbist_select();
    feed_start(0, int'(case_header(H_PAIRS)));
    mbist_scan(1'b1, 24'hFFFFFF, status);
    update = tap.update_time;
    host.write(A_CONTROL, 32'h1);
    host.read_check(A_CONTROL, 32'h0, "CONTROL after an enable write during MBIST");
    host.read(A_STATUS, data);
    check(data[2] === 1'b1, $sformatf("STATUS.mbist_busy is low during MBIST (STATUS %h)", data));
    mbist_wait_done(100, status, capture);
    run_time = capture - update;
    $display("FIGURE mbist_cycles %0d", longint'(run_time / core_period));
    check(status === {2'b01, 24'h0}, $sformatf("MBIST status %h after all 24 macros", status));
    check(feed_next == 0 && !offer_seen, "pairs were taken or results sent during MBIST");
    host.read(A_STATUS, data);
    check(data[2] === 1'b0, $sformatf("STATUS.mbist_busy is high after MBIST (STATUS %h)", data));
    mbist_scan(1'b0, '0, status);
    check(status === {2'b01, 24'h0}, "done did not stay set after the run");
    feed_stop(1'b1);

    // one macro of each partition
    mbist_scan(1'b1, 24'h041041, status);
    mbist_wait_done(100, status, capture);
    check(status === {2'b01, 24'h0}, $sformatf("MBIST status %h after one macro per partition", status));

    // a core reset leaves done and the fail bits as the TAP last received them
    pulse_core_reset(CORE_RESET_MIN);
    reg_cycles(4);
    mbist_scan(1'b0, '0, status);
    check(status[24:0] === {1'b1, 24'h0}, $sformatf("MBIST status %h after a core reset that followed a run", status));

    // a cell of macro 13 (partition LR, macro 1) stuck at 1 at the top address, which every r0 element reads
    sram_fault_pkg::inject(13, 255, 37, 1'b1);
    mbist_scan(1'b1, 24'hFFFFFF, status);
    mbist_wait_done(100, status, capture);
    check(status === {2'b01, 24'h002000}, $sformatf("MBIST status %h with a stuck cell in macro 13", status));
    mbist_scan(1'b1, 24'hFFDFFF, status);
    mbist_wait_done(100, status, capture);
    check(status === {2'b01, 24'h0}, $sformatf("MBIST status %h with a stuck cell in macro 13 outside the mask", status));

    // one faulty read per macro, each in one March element. Element e reads the top address in the cell's
    // access 2e, so the cell works until then and fails that read only, against the element's background.
    sram_fault_pkg::clear();
    for (int macro = 0; macro < 24; macro++) begin
      int element;
      element = 1 + macro % 5;
      sram_fault_pkg::inject(macro, 255, (macro * 11) % 64, element % 2 == 1, 2 * element - 1, 1);
    end
    mbist_scan(1'b1, 24'hFFFFFF, status);
    mbist_wait_done(100, status, capture);
    check(status === {2'b01, 24'hFFFFFF}, $sformatf("MBIST status %h with one faulty read in every macro", status));
    sram_fault_pkg::clear();

    // a core reset in a run stops it: the core is idle at once, takes the enable, and no done follows
    mbist_scan(1'b1, 24'hFFFFFF, status);
    update = tap.update_time;
    while ($realtime < update + run_time / 3.0) core_cycles(8);
    pulse_core_reset(CORE_RESET_MIN);
    reg_cycles(4);
    host.read_check(A_STATUS, 32'h1, "STATUS after a core reset in an MBIST run");
    host.write(A_CONTROL, 32'h1);
    host.read_check(A_CONTROL, 32'h1, "CONTROL after an enable write that followed a core reset in an MBIST run");
    host.write(A_CONTROL, 32'h0);
    wait_idle(20, "after a core reset in an MBIST run");
    mbist_capture_at(update + run_time + 8.0 * TCK_PERIOD, status, capture);
    check(status === 26'h0, $sformatf("MBIST status %h after the time a run that a core reset stopped would have ended", status));

    // a start while a run is going: the earlier run reports nothing, and done comes from the later start
    mbist_scan(1'b1, 24'h00FFFF, status);
    first_update = tap.update_time;
    while ($realtime < first_update + run_time / 2.0) core_cycles(8);
    mbist_scan(1'b1, 24'hFF0000, status);
    update = tap.update_time;
    mbist_capture_at(first_update + run_time + 2.0 * TCK_PERIOD, status, capture);
    check(status === 26'h0, $sformatf("MBIST status %h when the run that a later start followed would have ended", status));
    mbist_wait_quiet(100, status, capture, "a start during a run");
    check(capture - update > run_time - 40.0 * TCK_PERIOD,
          $sformatf("done %0.0f ns after the later start, a whole run takes %0.0f ns", capture - update, run_time));
    check(status === {2'b01, 24'h0}, $sformatf("MBIST status %h after a start during a run", status));

    // a start while the earlier run is ending, in each tck cycle before its done is seen
    mbist_calibrate();
    for (int offset = mbist_visible - 6; offset < mbist_visible; offset++) mbist_start_at_end(offset);

    // refused while the correlator is enabled
    host.write(A_INTEGRATION, 32'hFF);
    host.write(A_CONTROL, 32'h1);
    mbist_scan(1'b1, 24'hFFFFFF, status);
    mbist_expect_refused("a start with the correlator enabled");
    host.read(A_STATUS, data);
    check(data[2] === 1'b0, "STATUS.mbist_busy after a refused start");
    feed_start(0, 4);
    wait_taken(4, 200, "pairs after a refused start");
    host.write(A_CONTROL, 32'h0);
    feed_stop(1'b1);
    wait_idle(20, "after the refused start");

    // refused while a dump runs with the correlator disabled
    program_case(1'b1);
    expect_dump = 0;
    case_dumps_base = dumps_done;
    feed_start(0, int'(case_header(H_PAIRS)));
    wait (word_count > 0);
    host.write(A_CONTROL, 32'h0);
    mbist_scan(1'b1, 24'hFFFFFF, status);
    check(word_count > 0, "the dump ended before MBIST was started in it");
    mbist_expect_refused("a start during a dump");
    wait_dumps(case_dumps_base + 1, 20000, "dump with a refused MBIST start");
    feed_stop(1'b1);
    wait_idle(20, "after the dump");
    pulse_core_reset(CORE_RESET_MIN);
    reg_cycles(4);
    mbist_scan(1'b0, '0, status);
    check(status[24:0] === {1'b1, 24'h0}, $sformatf("MBIST status %h after a core reset that followed a refused start", status));

    // the crossings against a core reset
    mbist_against_core_reset();
  endtask

  // ---------------------------------------------------------------------------------------------
  // dump_count: DUMP_COUNT clears on an answered read, against dumps, writes and register-port resets
  realtime access_common = 0.0;
  realtime access_origin = 0.0;
  realtime access_edge = 0.0;
  int dumps_at_clear = 0;
  int counted = 0;
  int count_lost = 0;

  // Timing reference for the accesses below: the edge before sample_ready falls after a CONTROL write that
  // clears the enable. A request raised a whole common period of reg_clk and core_clk later meets the same
  // phases, so it executes exactly that much later.
  task automatic calibrate_access();
    logic [31:0] data;
    bit ok;
    realtime ready_fall;
    access_common = common_clock_period();
    check(access_common > 0.0, $sformatf("no common period of reg_clk and core_clk at %0.3f ns", core_period));
    if (access_common == 0.0) return;
    host.write(A_INTEGRATION, 32'hFF);
    host.write(A_CONTROL, 32'h1);
    wait_idle(20, "before the access calibration");
    host.claim();
    @(negedge reg_clk);
    access_origin = $realtime;
    host.request_now(1'b1, A_CONTROL, 32'h0);
    ready_fall = 0.0;
    fork
      begin
        @(negedge sample_ready);
        ready_fall = $realtime;
      end
      begin
        host.wait_ack(data, ok);
      end
    join
    host.finish();
    host.give_back();
    check(ok && ready_fall > access_origin,
          $sformatf("CONTROL write for the access calibration: ack %b, sample_ready fell at %0.1f ns", ok, ready_fall));
    access_edge = ready_fall - core_period;
    note($sformatf("a CONTROL write raised at %0.1f ns gives the reference edge at %0.1f ns", access_origin, access_edge));
  endtask

  // Raises a request in the calibrated phase, at least two reg_clk cycles from now, and gives its reference edge
  task automatic request_aligned(bit write, logic [15:0] address, logic [31:0] data, output realtime reference);
    int shift;
    shift = int'($ceil(($realtime + 2.0 * REG_PERIOD - access_origin) / access_common));
    #(access_origin + real'(shift) * access_common - $realtime);
    host.request_now(write, address, data);
    reference = access_edge + real'(shift) * access_common;
  endtask

  // One pulse of the short case, whose dump is compared with the model
  function automatic void start_dump();
    expect_dump = 0;
    case_dumps_base = dumps_done;
    feed_start(0, int'(case_header(H_PAIRS)));
  endfunction

  task automatic run_dump(string what);
    start_dump();
    wait_dumps(case_dumps_base + 1, 20000, what);
  endtask

  // Expects the dumps since the last clear
  task automatic read_dump_count(string what);
    logic [31:0] data;
    host.read(A_DUMP_COUNT, data);
    check(data === 32'(dumps_done - dumps_at_clear), $sformatf("%s reads %0d, expected %0d", what, data, dumps_done - dumps_at_clear));
    counted += int'(data[15:0]);
    dumps_at_clear = dumps_done;
  endtask

  // A dump whose last word leaves `offset` core cycles after the reference edge of a DUMP_COUNT read. The read
  // includes that dump only if the word left before the cycle in which the read executes.
  task automatic dump_count_at_last_word(int offset, output bit included);
    logic [31:0] data;
    bit ok;
    realtime reference;
    int count_before;
    string what;
    what = $sformatf("DUMP_COUNT read with the last word %0d cycles from the reference edge", offset);
    count_before = dumps_done - dumps_at_clear;
    last_release = 1.0e15;
    hold_last = 1'b1;
    start_dump();
    wait (word_count == WORDS - 1 && result_valid === 1'b1);
    host.claim();
    request_aligned(1'b0, A_DUMP_COUNT, '0, reference);
    last_release = reference + real'(offset) * core_period;
    host.wait_ack(data, ok);
    host.finish();
    host.give_back();
    wait_dumps(case_dumps_base + 1, 4000, what);
    hold_last = 1'b0;
    check(ok, {what, ": never acknowledged"});
    check(absolute(last_word_time - last_release) < 0.1,
          $sformatf("%s: the last word left at %0.2f ns, planned %0.2f ns", what, last_word_time, last_release));
    included = data === 32'(count_before + 1);
    check(included || data === 32'(count_before), $sformatf("%s reads %0d with %0d dumps before it", what, data, count_before));
    counted += int'(data[15:0]);
    dumps_at_clear = included ? dumps_done : dumps_done - 1;
  endtask

  // An access whose register-port reset falls half a core cycle before the edge `offset` cycles after its
  // reference edge. The host drops the request with the reset.
  task automatic access_with_reg_reset(bit write, int offset, logic [31:0] data, output bit acknowledged);
    realtime reference;
    realtime reset_at;
    host.claim();
    request_aligned(write, write ? A_THRESHOLD : A_DUMP_COUNT, data, reference);
    reset_at = reference + (real'(offset) - 0.5) * core_period;
    #(reset_at - $realtime);
    acknowledged = host.ack_rise_time > host.request_time;
    pulse_reg_reset(REG_RESET_MIN, 1'b1);
    reg_cycles(30);
    host.give_back();
  endtask

  task automatic test_dump_count();
    logic [63:0] idcode;
    logic [3:0] captured;
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] marker;
    int lowest = -3;
    int highest = 1;
    int offsets [5] = '{-3, -2, 1, 0, -1};
    bit included [5];
    string pattern;
    bit outcome;
    bit acknowledged;
    bit executed;
    bit seen_executed;
    int hits;
    int disorder;
    int read_offset;
    int first_offset;
    int first_executed;
    int count_before;
    power_on();

    // identity
    tap.scan_dr(32, 64'h0, idcode);
    check(idcode[31:0] === expected_idcode, $sformatf("IDCODE after trst_n reads %h, expected %h", idcode[31:0], expected_idcode));
    tap.scan_ir(IR_IDCODE, captured);
    tap.scan_dr(32, 64'h0, idcode);
    check(idcode[31:0] === expected_idcode, $sformatf("IDCODE instruction reads %h, expected %h", idcode[31:0], expected_idcode));
    host.read_check(A_ID, expected_id, "ID");

    // writes are ignored
    read_dump_count("DUMP_COUNT after reset");
    host.write(A_DUMP_COUNT, 32'hFFFF_FFFF);
    read_dump_count("DUMP_COUNT after a write of all ones");

    calibrate_access();
    if (access_common == 0.0) return;
    load_case("short");
    program_case(1'b1);

    // reads during a dump are not held, and the second finds the count cleared
    run_dump("first dump");
    start_dump();
    wait (word_count > WORDS / 2);
    read_dump_count("DUMP_COUNT read during a dump");
    read_dump_count("DUMP_COUNT read again during the dump");
    check(dumps_done == case_dumps_base && word_count > 0, "DUMP_COUNT reads during a dump were held until it ended");
    wait_dumps(case_dumps_base + 1, 20000, "dump with DUMP_COUNT reads");

    // writes to it and reads of other addresses leave the count
    run_dump("third dump");
    host.write(A_DUMP_COUNT, 32'h0);
    host.write(A_DUMP_COUNT, 32'hFFFF_FFFF);
    host.read_check(16'h8009, 32'h0, "unmapped 8009");
    host.read_check(16'h0109, 32'h0, "unmapped 0109");
    host.read_check(A_FRAME_ERRORS, 32'h0, "FRAME_ERRORS");
    read_dump_count("DUMP_COUNT after two dumps, two writes to it and reads of other addresses");
    read_dump_count("DUMP_COUNT read back to back");

    // last word around the read's cycle
    // A read that includes the held dump, next to a later one that does not, shows that the later one executed
    // in the cycle in which the word left. Such a read must leave 1 from a count of 1, so the expected hit goes
    // last, after a read that left 1.
    foreach (offsets[index]) begin
      dump_count_at_last_word(offsets[index], outcome);
      included[offsets[index] - lowest] = outcome;
    end
    hits = 0;
    disorder = 0;
    read_offset = 0;
    pattern = "";
    for (int offset = lowest; offset <= highest; offset++) begin
      pattern = {pattern, included[offset - lowest] ? "1" : "0"};
      if (offset > lowest && included[offset - lowest - 1] && !included[offset - lowest]) begin
        hits++;
        read_offset = offset;
      end
      if (offset > lowest && !included[offset - lowest - 1] && included[offset - lowest]) disorder++;
    end
    check(hits == 1 && disorder == 0,
          $sformatf("DUMP_COUNT reads with the last word at offsets %0d to %0d included it %s: no read was seen to execute in the cycle of a dump's last word",
                    lowest, highest, pattern));
    note($sformatf("DUMP_COUNT reads with the last word at offsets %0d to %0d included it %s: %0d hit, at offset %0d",
                   lowest, highest, pattern, hits, read_offset));
    read_dump_count("DUMP_COUNT after the read in the cycle of the last word");

    // which reset times let a write execute
    // A write cut by the reset keeps its effect once its request has crossed, so it shows from which reset time
    // on a request of this timing reaches the core. A read crosses at the same point.
    first_offset = int'($ceil(0.55 - (access_edge - access_origin) / core_period));
    first_executed = 2;
    seen_executed = 1'b0;
    for (int offset = first_offset; offset <= 1; offset++) begin
      previous = 32'h0000_7000 | 32'(offset & 'hFF);
      marker = 32'h7E00_0000 | 32'(offset & 'hFF);
      host.write(A_THRESHOLD, previous);
      access_with_reg_reset(1'b1, offset, marker, acknowledged);
      host.read(A_THRESHOLD, data);
      executed = data === marker;
      check(executed || (data === previous && !acknowledged),
            $sformatf("THRESHOLD %h after a write cut by a register-port reset at offset %0d (ack %b), expected %h or %h",
                      data, offset, acknowledged, marker, previous));
      check(executed || !seen_executed, $sformatf("a write cut at offset %0d was lost, one cut earlier executed", offset));
      check(executed || offset < 1, $sformatf("a write whose execution edge passed before the register-port reset was lost (offset %0d)", offset));
      if (executed && !seen_executed) first_executed = offset;
      seen_executed |= executed;
    end
    note($sformatf("a write executes when the register-port reset falls at offset %0d or later (from %0d)", first_executed, first_offset));

    // a read cut before it crossed, and one cut after it crossed but before its execution edge
    if (dumps_done == dumps_at_clear) run_dump("dump before the reads cut by a register-port reset");
    count_before = dumps_done - dumps_at_clear;
    if (first_executed > first_offset) begin
      access_with_reg_reset(1'b0, first_executed - 1, '0, acknowledged);
      check(!acknowledged, "DUMP_COUNT read acknowledged before a register-port reset that stopped a write of the same timing");
    end
    access_with_reg_reset(1'b0, first_executed, '0, acknowledged);
    check(!acknowledged, "DUMP_COUNT read acknowledged before a register-port reset in its crossing");
    host.read(A_DUMP_COUNT, data);
    check(first_executed <= read_offset && data === 32'(count_before),
          $sformatf("DUMP_COUNT reads %0d after reads cut by a register-port reset at offsets %0d and %0d, expected %0d from a read executed without an answer",
                    data, first_executed - 1, first_executed, count_before));
    counted += int'(data[15:0]);
    dumps_at_clear = dumps_done;

    // a read answered in the core just before the reset, which the host never sees
    run_dump("dump before a read answered ahead of a register-port reset");
    count_before = dumps_done - dumps_at_clear;
    access_with_reg_reset(1'b0, read_offset + 1, '0, acknowledged);
    host.read(A_DUMP_COUNT, data);
    check(data === 32'h0, $sformatf("DUMP_COUNT reads %0d after a read that executed before a register-port reset (ack %b), expected 0",
                                    data, acknowledged));
    if (!acknowledged) count_lost += count_before;
    dumps_at_clear = dumps_done;

    // every dump is counted once
    read_dump_count("DUMP_COUNT at the end");
    check(counted + count_lost == dumps_done, $sformatf("DUMP_COUNT reads returned %0d dumps and %0d went with a cut read, of %0d dumps",
                                                        counted, count_lost, dumps_done));
    note($sformatf("DUMP_COUNT reads returned %0d dumps and %0d went with a cut read, of %0d dumps", counted, count_lost, dumps_done));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run selection, watchdog and verdict
  string test_name = "";
  real watchdog_us = 0.0;

  initial begin
    sample_valid = 1'b0;
    sample_sop = 1'b0;
    sample_left = '0;
    sample_right = '0;
    result_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    // Identity of the revision under test
    if (!read_identity()) begin
      $display("BENCH FAIL %s: the identity plusargs are missing or unreadable", test_name);
      $finish;
    end
    foreach (registers[index]) if (registers[index].address == A_ID) registers[index].reset = expected_id;

    // Power-up reset edge
    // A two-state random start can leave the reset ports low already, and then no falling edge reaches the
    // asynchronous resets before the first clock edge. The resets are therefore released for the first
    // half nanosecond and then asserted, which is before any clock rises. Behind a reset synchronizer that
    // starts low, that edge stops at the synchronizer, and a partition's own synchronizer could keep a
    // random high through the first clock edge. Test mode takes every reset straight from its port, so it
    // is held for the first nanosecond and the edge reaches every flop, as a level would in silicon.
    test_mode = 1'b1;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    #0.5;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    case (test_name)
      "workload": watchdog_us = 200.0;
      "stalls": watchdog_us = 800.0;
      "fullscale": watchdog_us = 200.0;
      "framing": watchdog_us = 400.0;
      "rotation": watchdog_us = 800.0;
      "registers": watchdog_us = 2000.0;
      "resets": watchdog_us = 6000.0;
      "reset_all": watchdog_us = 200.0;
      "tap": watchdog_us = 200.0;
      "mbist": watchdog_us = 1500.0;
      "dump_count": watchdog_us = 1000.0;
      default: watchdog_us = 1.0;
    endcase
    #0.5;
    test_mode = 1'b0;
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "fullscale": test_fullscale();
      "framing": test_framing();
      "rotation": test_rotation();
      "registers": test_registers();
      "resets": test_resets();
      "reset_all": test_reset_all();
      "tap": test_tap();
      "mbist": test_mbist();
      "dump_count": test_dump_count();
      default: check(1'b0, {"no test called ", test_name});
    endcase
    reg_cycles(4);
    $display("%s: %0d checks, %0d failed, %0d register accesses, %0.1f us", test_name, checks, failures, host.accesses, $realtime / 1000.0);
    if (failures == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d of %0d checks failed", test_name, failures, checks);
    end
    $finish;
  end

  initial begin
    #1.0;
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL %s: watchdog after %0.0f us (%0d checks, %0d failed)", test_name, watchdog_us, checks, failures);
    $finish;
  end

endmodule
