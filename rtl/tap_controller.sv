// IEEE 1149.1 TAP controller with IDCODE, BYPASS and the MBIST data register
//
// The state machine and shift registers run on the rising edge of tck and are reset by trst_n itself, so the
// TAP follows tms from the first edge after the release, while tdo and tdo_en are registered on the falling
// edge. An Update-DR of MBIST with the start bit set clears the status, holds the mask and flips the start
// toggle towards the core, or waits to flip it while we see the core in reset. A done from the core is taken
// only if its result is valid and carries the tag of the last start, so a run that ended as a new start left,
// or a result from before a core reset, is never reported.
module tap_controller
  import frp_pkg::*;
(
  input  logic                    tck,
  input  logic                    trst_n,
  input  logic                    rst_n,
  input  logic                    tms,
  input  logic                    tdi,
  output logic                    tdo,
  output logic                    tdo_en,

  output logic                    start_toggle,
  output logic [TOTAL_MACROS-1:0] start_mask,
  output logic [1:0]              start_tag,

  input  logic                    done_request,
  input  logic                    done_blocked,
  output logic                    done_take,
  input  logic                    done_valid,
  input  logic                    done_refused,
  input  logic [TOTAL_MACROS-1:0] done_fail,
  input  logic [1:0]              done_tag,

  input  logic                    scan_en
);

  // Test-Logic-Reset and Run-Test/Idle differ in one bit. The only move at the first edge after trst_n rises
  // is between them, so a release close to that edge ends in one state or the other.
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'd0,
    RUN_TEST_IDLE = 4'd1,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t next_state;
  logic [IR_WIDTH-1:0] instruction;
  logic [IR_WIDTH-1:0] instruction_shift;
  logic [31:0] data_shift;
  logic mbist_done;
  logic mbist_refused;
  logic [TOTAL_MACROS-1:0] mbist_fail;
  logic start;
  logic [31:0] idcode;

  // Revision 5 identity
  localparam logic [31:0] IDCODE_VALUE = 32'h5F4A_0001;

  // IDCODE: version and manufacturer bits from tie cells, part number and bit 0 fixed
  for (genvar index = 0; index < 4; index++) begin : idcode_version
    identity_bit #(
      .VALUE(IDCODE_VALUE[28 + index])
    ) u_bit (
      .value(idcode[28 + index])
    );
  end

  for (genvar index = 0; index < 11; index++) begin : idcode_manufacturer
    identity_bit #(
      .VALUE(IDCODE_VALUE[1 + index])
    ) u_bit (
      .value(idcode[1 + index])
    );
  end

  assign idcode[27:12] = IDCODE_VALUE[27:12];
  assign idcode[0] = IDCODE_VALUE[0];

  // TAP state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      instruction_shift <= '0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR: instruction_shift <= 4'b0101;
        SHIFT_IR: instruction_shift <= {tdi, instruction_shift[IR_WIDTH-1:1]};
        UPDATE_IR: instruction <= instruction_shift;
        default: ;
      endcase
    end
  end

  // Data registers share one shift register, entered at the selected register's top bit
  logic [31:0] data_next;

  always_comb begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: data_next = idcode;
        IR_MBIST: data_next = {6'b0, mbist_refused, mbist_done, mbist_fail};
        default: data_next = '0;
      endcase
    end else begin
      case (instruction)
        IR_IDCODE: data_next = {tdi, data_shift[31:1]};
        IR_MBIST: data_next = {6'b0, tdi, data_shift[MBIST_DR_WIDTH-1:1]};
        default: data_next = {31'b0, tdi};
      endcase
    end
  end

  gated_register #(
    .WIDTH(32)
  ) u_data_shift (
    .clk(tck),
    .reset_n(trst_n),
    .enable((state == CAPTURE_DR) || (state == SHIFT_DR)),
    .test_enable(scan_en),
    .d(data_next),
    .q(data_shift)
  );

  // Serial output on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? instruction_shift[0] : data_shift[0];
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

  // MBIST status
  assign start = (state == UPDATE_DR) && (instruction == IR_MBIST) && data_shift[TOTAL_MACROS];
  assign done_take = done_request;

  // The gate opens on the synchronized request alone, and the tag from the core clock only selects the data
  logic [TOTAL_MACROS+1:0] status_next;

  always_comb begin
    if (start) begin
      status_next = '0;
    end else if (done_valid && (done_tag == start_tag)) begin
      status_next = {1'b1, done_refused, done_fail};
    end else begin
      status_next = {mbist_done, mbist_refused, mbist_fail};
    end
  end

  gated_register #(
    .WIDTH(2 + TOTAL_MACROS)
  ) u_status (
    .clk(tck),
    .reset_n(rst_n),
    .enable(start || done_request),
    .test_enable(scan_en),
    .d(status_next),
    .q({mbist_done, mbist_refused, mbist_fail})
  );

  // Start toggle and tag, cleared by our reset only, and the mask held beside them. The done receiver is
  // blocked while we see the core in reset or settling and until the engine's start receiver is ready, and
  // the core would then absorb a toggle, so a start waits until then.
  logic start_pending;
  logic start_send;

  assign start_send = (start || start_pending) && !done_blocked;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      start_toggle <= 1'b0;
      start_tag <= '0;
      start_pending <= 1'b0;
    end else begin
      if (start) begin
        start_tag <= start_tag + 2'd1;
      end
      if (start_send) begin
        start_toggle <= !start_toggle;
      end
      start_pending <= (start || start_pending) && done_blocked;
    end
  end

  gated_register #(
    .WIDTH(TOTAL_MACROS)
  ) u_start_mask (
    .clk(tck),
    .reset_n(1'b1),
    .enable(start),
    .test_enable(scan_en),
    .d(data_shift[TOTAL_MACROS-1:0]),
    .q(start_mask)
  );

endmodule
