// TAP host for the testbench: scans, a copy of the TAP state, and tdo checks
`timescale 1ns / 1ps

module tap_host
  import frp_tb_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  input  logic tdo_en
);

  tap_state_t state;
  bit monitor_on;
  bit enable_wrong;
  int resets;
  realtime last_fall;
  realtime last_reset;
  realtime update_time;
  realtime capture_time;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    state = TEST_LOGIC_RESET;
    monitor_on = 1'b0;
    enable_wrong = 1'b0;
    resets = 0;
    last_fall = -1.0;
    last_reset = -1.0;
    update_time = 0;
    capture_time = 0;
  end

  always @(negedge tck) last_fall = $realtime;

  always @(negedge trst_n) begin
    last_reset = $realtime;
    resets++;
  end

  // State copy; tdo_en must be high exactly in the shift states
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      if (monitor_on) begin
        // a run of wrong cycles is reported at its first
        if (tdo_en === (state == SHIFT_DR || state == SHIFT_IR)) begin
          checks++;
          enable_wrong = 1'b0;
        end else if (!enable_wrong) begin
          check(1'b0, $sformatf("tdo_en is %b in %s", tdo_en, state.name()));
          enable_wrong = 1'b1;
        end
      end
      if (state == CAPTURE_DR) capture_time = $realtime;
      if (tap_next(state, tms) == UPDATE_DR) update_time = $realtime;
      state <= tap_next(state, tms);
    end
  end

  // tdo and tdo_en move only on a falling edge of tck, or when trst_n falls
  always @(tdo or tdo_en) begin
    if (monitor_on && trst_n && $realtime != last_fall && $realtime != last_reset) begin
      check(1'b0, $sformatf("tdo or tdo_en changed at %0.2f ns, away from a falling edge of tck", $realtime));
    end
  end

  // Drive tms and tdi at once, outside the tck cycle (after a reset, or from a random start)
  function automatic void drive(bit tms_value, bit tdi_value);
    tms = tms_value;
    tdi = tdi_value;
  endfunction

  // One tck cycle: drive at the falling edge, sample tdo at the rising edge
  task automatic step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    #0.1;
  endtask

  // A scan stops where trst_n cuts it
  task automatic run_steps(bit tms_value, int count);
    bit unused;
    int entry;
    entry = resets;
    repeat (count) begin
      if (resets != entry) return;
      step(tms_value, 1'b0, unused);
    end
  endtask

  // Five cycles with tms high reach Test-Logic-Reset from any state
  task automatic reset_by_tms();
    run_steps(1'b1, 5);
    run_steps(1'b0, 1);
    check(state == RUN_TEST_IDLE, "TAP copy is not in Run-Test/Idle after a reset by tms");
  endtask

  task automatic to_idle();
    if (state == TEST_LOGIC_RESET || state == UPDATE_DR || state == UPDATE_IR) run_steps(1'b0, 1);
    check(state == RUN_TEST_IDLE, $sformatf("TAP copy is in %s, not Run-Test/Idle", state.name()));
  endtask

  // Instruction scan from Run-Test/Idle back to Run-Test/Idle
  task automatic run_scan_ir(logic [3:0] code, output logic [3:0] captured);
    bit bit_out;
    int entry;
    entry = resets;
    captured = '0;
    to_idle();
    run_steps(1'b1, 2);
    run_steps(1'b0, 2);
    for (int i = 0; i < 4; i++) begin
      if (resets != entry) return;
      step(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    run_steps(1'b1, 1);
    run_steps(1'b0, 1);
  endtask

  // Data scan of `length` bits, least significant first; optionally stops in Pause-DR
  task automatic run_scan_dr(int length, logic [63:0] data_in, output logic [63:0] data_out, input bit stop_in_pause);
    bit bit_out;
    int entry;
    entry = resets;
    data_out = '0;
    if (state != PAUSE_DR) begin
      to_idle();
      run_steps(1'b1, 1);
      run_steps(1'b0, 2);
    end else begin
      run_steps(1'b1, 1);
      run_steps(1'b0, 1);
    end
    for (int i = 0; i < length; i++) begin
      if (resets != entry) return;
      step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    if (stop_in_pause) begin
      run_steps(1'b0, 1);
    end else begin
      run_steps(1'b1, 1);
      run_steps(1'b0, 1);
    end
  endtask

  // From Pause-DR through Exit2-DR and Update-DR to Run-Test/Idle
  task automatic update_from_pause();
    check(state == PAUSE_DR, $sformatf("TAP copy is in %s, not Pause-DR", state.name()));
    run_steps(1'b1, 2);
    run_steps(1'b0, 1);
  endtask

  // One process runs the TAP operations that the tasks below ask for, so that each call, which the
  // simulator inlines, stays small
  typedef enum int {
    DO_STEPS,
    DO_SCAN_IR,
    DO_SCAN_DR,
    DO_RESET,
    DO_IDLE,
    DO_UPDATE
  } operation_t;

  operation_t command;
  bit command_go;
  bit command_done;
  bit command_tms;
  bit command_pause;
  int command_count;
  logic [63:0] command_data;
  logic [63:0] command_result;

  initial begin
    command_go = 1'b0;
    command_done = 1'b0;
  end

  always begin
    logic [3:0] captured;
    wait (command_go);
    command_go = 1'b0;
    command_result = '0;
    case (command)
      DO_STEPS: run_steps(command_tms, command_count);
      DO_SCAN_IR: begin
        run_scan_ir(command_data[3:0], captured);
        command_result = {60'h0, captured};
      end
      DO_SCAN_DR: run_scan_dr(command_count, command_data, command_result, command_pause);
      DO_RESET: reset_by_tms();
      DO_IDLE: to_idle();
      default: update_from_pause();
    endcase
    command_done = 1'b1;
  end

  task automatic perform(operation_t operation, bit tms_value, int count, logic [63:0] data, bit pause, output logic [63:0] result);
    command = operation;
    command_tms = tms_value;
    command_count = count;
    command_data = data;
    command_pause = pause;
    command_done = 1'b0;
    command_go = 1'b1;
    wait (command_done);
    result = command_result;
  endtask

  task automatic steps(bit tms_value, int count);
    logic [63:0] unused;
    perform(DO_STEPS, tms_value, count, '0, 1'b0, unused);
  endtask

  task automatic scan_ir(logic [3:0] code, output logic [3:0] captured);
    logic [63:0] result;
    perform(DO_SCAN_IR, 1'b0, 4, {60'h0, code}, 1'b0, result);
    captured = result[3:0];
  endtask

  task automatic scan_dr(int length, logic [63:0] data_in, output logic [63:0] data_out, input bit stop_in_pause = 1'b0);
    perform(DO_SCAN_DR, 1'b0, length, data_in, stop_in_pause, data_out);
  endtask

  task automatic reset_tap_by_tms();
    logic [63:0] unused;
    perform(DO_RESET, 1'b0, 0, '0, 1'b0, unused);
  endtask

  task automatic go_idle();
    logic [63:0] unused;
    perform(DO_IDLE, 1'b0, 0, '0, 1'b0, unused);
  endtask

  task automatic leave_pause();
    logic [63:0] unused;
    perform(DO_UPDATE, 1'b0, 0, '0, 1'b0, unused);
  endtask

endmodule
