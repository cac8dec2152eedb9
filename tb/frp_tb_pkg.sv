// Check counting, case-file layout and helpers shared by the testbench
`timescale 1ns / 1ps

package frp_tb_pkg;

  // Checks and failures of the whole run
  int checks = 0;
  int failures = 0;
  int reported = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      if (reported < 60) begin
        reported++;
        $display("[%0.2f ns] ERROR %s", $realtime, message);
      end
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.2f ns] %s", $realtime, message);
  endfunction

  // Case-file layout, as tests/gen_cases.py writes it
  localparam int HEADER_BASE = 'h0000;
  localparam int TABLE_BASE = 'h0040;
  localparam int EVENT_BASE = 'h0080;
  localparam int FINAL_TABLE_BASE = 'h0100;
  localparam int PAIR_BASE = 'h0400;
  localparam int MAX_PAIRS = 'h0C00;
  localparam int DUMP_BASE = 'h1000;
  localparam int DUMP_STRIDE = 'h2000;
  localparam int DUMP_TABLE_USED = 'h040;
  localparam int DUMP_TABLE_NEW = 'h080;
  localparam int DUMP_LR_LAG0 = 'h0C0;
  localparam int DUMP_SIGNATURES = 'h100;
  localparam int DUMP_WORDS = 'h200;
  localparam int CASE_DEPTH = 'h10000;
  localparam logic [63:0] FORMAT_MARK = 64'h4652_5043_0000_0001;

  localparam int EVENT_AFTER_PAIRS = 0;
  localparam int EVENT_IN_DUMP = 1;

  // Header words
  localparam int H_MARK = 0;
  localparam int H_PAIRS = 1;
  localparam int H_DUMPS = 2;
  localparam int H_EVENTS = 3;
  localparam int H_INTEGRATION = 4;
  localparam int H_ESTIMATE = 5;
  localparam int H_SHIFT = 6;
  localparam int H_THRESHOLD = 7;
  localparam int H_FRAME_ERRORS = 8;
  localparam int H_FULL_WORDS = 9;

  // Block sizes
  localparam int GATES = 64;
  localparam int LAGS = 24;
  localparam int WORDS = 4 * GATES * LAGS;

  // Loop bounds as variables, so that Verilator keeps the loops instead of unrolling them
  int all_gates = GATES;
  int all_lags = LAGS;
  int all_words = WORDS;
  int all_partitions = 4;

  function automatic int word_index(int partition, int gate, int lag);
    return (partition * GATES + gate) * LAGS + lag;
  endfunction

  // Register map
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CONTROL = 16'h0001;
  localparam logic [15:0] A_STATUS = 16'h0002;
  localparam logic [15:0] A_INTEGRATION = 16'h0003;
  localparam logic [15:0] A_ESTIMATOR = 16'h0004;
  localparam logic [15:0] A_THRESHOLD = 16'h0005;
  localparam logic [15:0] A_FRAME_ERRORS = 16'h0006;
  localparam logic [15:0] A_IRQ_STATUS = 16'h0007;
  localparam logic [15:0] A_IRQ_ENABLE = 16'h0008;
  localparam logic [15:0] A_DUMP_COUNT = 16'h0009;
  localparam logic [15:0] A_ANGLE = 16'h0040;

  // Identity
  // Only the fixed fields are constants here. Every all-layer revision moves the IDCODE version and the ID
  // register's low half, so each run gives them as +idcode_version=H (one hex digit, IDCODE bits 31:28) and
  // +id_revision=HHHH (four hex digits, ID bits 15:0), and a run without them fails.
  localparam logic [15:0] IDCODE_PART = 16'hF4A0;
  localparam logic [10:0] IDCODE_MANUFACTURER = 11'h000;
  localparam logic [15:0] ID_BLOCK = 16'h4652;
  logic [31:0] expected_idcode = 'x;
  logic [31:0] expected_id = 'x;

  function automatic bit hex_plusarg(string name, int digits, output logic [31:0] value);
    string text;
    bit readable;
    value = 'x;
    if (!$value$plusargs({name, "=%s"}, text)) begin
      check(1'b0, $sformatf("no +%s given: every run needs +idcode_version and +id_revision", name));
      return 1'b0;
    end
    readable = text.len() == digits;
    for (int index = 0; index < text.len(); index++) begin
      byte character = text[index];
      if (!(character inside {["0":"9"], ["a":"f"], ["A":"F"]})) readable = 1'b0;
    end
    if (!readable || $sscanf(text, "%h", value) != 1) begin
      check(1'b0, $sformatf("+%s=%s is not %s", name, text, digits == 1 ? "one hex digit" : $sformatf("%0d hex digits", digits)));
      value = 'x;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Sets expected_idcode and expected_id from the run's plusargs
  function automatic bit read_identity();
    logic [31:0] version;
    logic [31:0] revision;
    bit found;
    found = hex_plusarg("idcode_version", 1, version);
    found &= hex_plusarg("id_revision", 4, revision);
    if (!found) return 1'b0;
    expected_idcode = {version[3:0], IDCODE_PART, IDCODE_MANUFACTURER, 1'b1};
    expected_id = {ID_BLOCK, revision[15:0]};
    note($sformatf("identity from plusargs: IDCODE %h, ID %h", expected_idcode, expected_id));
    return 1'b1;
  endfunction

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, bit tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // Signature of one (partition, gate) block of 24 words, as tests/gen_cases.py computes it
  function automatic logic [63:0] signature_step(logic [63:0] value, logic [63:0] word);
    logic [63:0] mixed;
    mixed = (value ^ word) * 64'h0000_0100_0000_01B3;
    return mixed ^ (mixed >> 29);
  endfunction

  localparam logic [63:0] SIGNATURE_SEED = 64'h6A09_E667_F3BC_C908;

  // Test randomness: a seeded xorshift generator, so a run repeats exactly from its +seed
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void random_seed(int seed);
    random_state = 64'h2545_F491_4F6C_DD1D ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  // Phase of a result word in angle codes (2*pi = 65536), and its magnitude
  function automatic real word_phase_code(logic [63:0] word);
    real re;
    real im;
    re = real'($signed(word[31:0]));
    im = real'($signed(word[63:32]));
    return $atan2(im, re) / (2.0 * 3.14159265358979) * 65536.0;
  endfunction

  function automatic real word_magnitude(logic [63:0] word);
    real re;
    real im;
    re = real'($signed(word[31:0]));
    im = real'($signed(word[63:32]));
    return $sqrt(re * re + im * im);
  endfunction

  // Difference of two angle codes, wrapped to -32768 .. 32767
  function automatic real code_difference(real a, real b);
    real difference;
    difference = a - b;
    while (difference >= 32768.0) difference -= 65536.0;
    while (difference < -32768.0) difference += 65536.0;
    return difference;
  endfunction

  function automatic real absolute(real value);
    return value < 0.0 ? -value : value;
  endfunction

endpackage
