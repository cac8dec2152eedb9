// Framing of pulses and integrations, and the hand-over to the dump
//
// At each frame slot the head pair of the input buffer is issued to the derotator with its gate and first
// flag, discarded, or left waiting. A start-of-pulse flag begins gate 0, a pulse ends after gate 63 or at
// an early flag, and the integration ends with its last pulse. The input then stalls while the partitions
// drain, the dump and angle update run, and pairs flow again only when both have ended.
module integration_control
  import frp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,
  input  logic              estimate,
  input  logic              mbist_busy,
  input  logic [7:0]        integration_length,
  input  logic              slot,
  input  logic              head_valid,
  input  logic              head_sop,
  input  logic              input_empty,
  output logic              accept,
  output logic              flush,
  output logic              pop,
  output logic              last_pulse_open,
  output logic [6:0]        pairs_left,
  output logic              issue_valid,
  output logic [5:0]        issue_gate,
  output logic              issue_first,
  output logic              dump_start,
  output logic [GATES-1:0]  written_mask,
  input  logic              dump_busy,
  input  logic              estimator_busy,
  output logic              idle,
  output logic              dumping,
  output logic              angle_hold,
  output logic [7:0]        pulses,
  output logic              framing_error,
  input  logic              scan_en
);

  // A pair is in flight from its issue until its last accumulator write
  localparam int FLIGHT_CYCLES = DEROTATOR_LATENCY + 1 + PARTITION_DRAIN_CYCLES;

  typedef enum logic [2:0] {
    DISABLED,
    RUN,
    DRAIN,
    DUMP_START,
    DUMP
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       in_pulse;
  logic       integration_active;
  logic       count_late;
  logic       late_counted;
  logic [5:0] gate_count;
  logic [7:0] pulse_count;
  logic [7:0] length;
  logic [6:0] flight_count;

  // Slot decision
  logic take;
  logic early;
  logic starting;
  logic last_pulse;
  logic pulse_end;
  logic last_end;
  logic late_error;

  assign take = state == RUN && enable && slot && head_valid;
  assign early = take && head_sop && in_pulse;
  assign starting = take && head_sop && !integration_active;
  assign last_pulse = pulse_count == length;

  always_comb begin
    if (!take) begin
      issue_valid = 1'b0;
    end else if (in_pulse) begin
      issue_valid = !(head_sop && last_pulse);
    end else begin
      issue_valid = head_sop;
    end
  end

  assign pop = take && !(early && last_pulse);
  assign issue_gate = head_sop ? 6'd0 : gate_count;
  assign issue_first = starting || !written_mask[issue_gate];
  assign pulse_end = early || (take && in_pulse && !head_sop && gate_count == 6'(GATES - 1));
  assign last_end = pulse_end && last_pulse;
  assign late_error = take && !in_pulse && !head_sop && count_late && !late_counted;

  // State
  always_comb begin
    state_next = state;
    unique case (state)
      DISABLED: begin
        if (enable) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (!enable) begin
          state_next = DISABLED;
        end else if (last_end) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!enable) begin
          state_next = DISABLED;
        end else if (flight_count == '0 && !mbist_busy) begin
          state_next = DUMP_START;
        end
      end
      DUMP_START: begin
        state_next = DUMP;
      end
      DUMP: begin
        if (!dump_busy && !estimator_busy) begin
          state_next = enable ? RUN : DISABLED;
        end
      end
      default: begin
        state_next = DISABLED;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DISABLED;
    end else begin
      state <= state_next;
    end
  end

  // Pulse and gate counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pulse <= 1'b0;
      integration_active <= 1'b0;
      count_late <= 1'b0;
      late_counted <= 1'b0;
      gate_count <= '0;
    end else if (!enable) begin
      in_pulse <= 1'b0;
      integration_active <= 1'b0;
      count_late <= 1'b0;
      late_counted <= 1'b0;
      gate_count <= '0;
    end else if (state == DUMP_START) begin
      integration_active <= 1'b0;
    end else if (take) begin
      if (starting) begin
        integration_active <= 1'b1;
      end

      if (issue_valid) begin
        gate_count <= issue_gate + 6'd1;
      end

      if (head_sop) begin
        count_late <= 1'b1;
        late_counted <= 1'b0;
      end else if (late_error) begin
        late_counted <= 1'b1;
      end

      if (pulse_end && !early) begin
        in_pulse <= 1'b0;
      end else if (last_end) begin
        in_pulse <= 1'b0;
      end else if (issue_valid && head_sop) begin
        in_pulse <= 1'b1;
      end
    end
  end

  // Pulse count and length
  // The count clears at an integration's start and at the end of its dump, and stays at zero while the
  // correlator is disabled outside a dump.
  logic pulse_clear;

  assign pulse_clear = enable ? (starting || (state == DUMP && state_next != DUMP))
                              : (!dumping || state_next == DISABLED);

  gated_register #(
    .WIDTH(8)
  ) u_pulse_count (
    .clk(clk),
    .reset_n(rst_n),
    .enable(pulse_clear || (take && pulse_end)),
    .test_enable(scan_en),
    .d(pulse_clear ? 8'd0 : pulse_count + 8'd1),
    .q(pulse_count)
  );

  gated_register #(
    .WIDTH(8)
  ) u_length (
    .clk(clk),
    .reset_n(rst_n),
    .enable(starting),
    .test_enable(scan_en),
    .d(integration_length),
    .q(length)
  );

  // Written mask, in groups of eight gates so that an issue opens only its own group
  for (genvar group = 0; group < GATES / 8; group++) begin : g_written
    logic [7:0] group_next;

    always_comb begin
      if (starting) begin
        group_next = (group == 0) ? 8'd1 : 8'd0;
      end else begin
        group_next = written_mask[8*group +: 8] | (8'd1 << issue_gate[2:0]);
      end
    end

    gated_register #(
      .WIDTH(8)
    ) u_group (
      .clk(clk),
      .reset_n(rst_n),
      .enable(issue_valid && (starting || issue_gate[5:3] == 3'(group))),
      .test_enable(scan_en),
      .d(group_next),
      .q(written_mask[8*group +: 8])
    );
  end

  // Pairs in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_count <= '0;
    end else if (issue_valid) begin
      flight_count <= 7'(FLIGHT_CYCLES);
    end else if (flight_count != '0) begin
      flight_count <= flight_count - 7'd1;
    end
  end

  // Framing error pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= early || late_error;
    end
  end

  // Pairs that the last pulse still needs after this edge. While the last pulse is open the input stage takes
  // no more than these, so no pair after gate 63 is taken before the dump.
  assign last_pulse_open = integration_active && in_pulse && last_pulse;
  assign pairs_left = 7'(GATES) - 7'(gate_count) - 7'(issue_valid);

  // Input and status
  assign accept = enable && !mbist_busy && state_next == RUN;
  assign flush = !enable;
  assign dump_start = state == DUMP_START;
  assign pulses = pulse_count;
  assign dumping = state == DUMP_START || state == DUMP;
  assign idle = input_empty && flight_count == '0 && (state == RUN || state == DISABLED) && !dump_busy && !estimator_busy;
  assign angle_hold = estimator_busy || (estimate && (state == DRAIN || state == DUMP_START));

  // Issue check
  always_ff @(posedge clk) begin
    if (rst_n) begin
      issue_on_slot: assert (!issue_valid || slot);
    end
  end

endmodule
