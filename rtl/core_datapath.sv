// Datapath of the top: sample input, framing, derotation, broadcast, dump and angle update
//
// Pairs enter through the pin registers and a small buffer, and one pair per frame is issued to the
// derotator with its gate, its first flag and the gate's angle from the table. The derotated pair is
// registered at the centre and sent to the four partitions. After an integration's last pulse the
// partitions drain, the result sequencer dumps them, and the estimator rewrites the angle table.
module core_datapath
  import frp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  sample_valid,
  input  logic                                  sample_sop,
  input  logic [2*SAMPLE_WIDTH-1:0]             sample_left,
  input  logic [2*SAMPLE_WIDTH-1:0]             sample_right,
  output logic                                  sample_ready,
  output logic                                  result_valid,
  output logic [WORD_WIDTH-1:0]                 result_data,
  output logic                                  result_last,
  input  logic                                  result_ready,
  input  logic                                  enable,
  input  logic                                  estimate,
  input  logic [7:0]                            integration_length,
  input  logic [3:0]                            estimator_shift,
  input  logic [31:0]                           threshold,
  input  logic                                  mbist_busy,
  input  logic                                  angle_we,
  input  logic [5:0]                            angle_addr,
  input  logic [ANGLE_WIDTH-1:0]                angle_wdata,
  output logic [ANGLE_WIDTH-1:0]                angle_rdata,
  output logic                                  angle_hold,
  output logic                                  idle,
  output logic                                  dumping,
  output logic [7:0]                            pulses,
  output logic                                  framing_error,
  output logic                                  dump_done,
  output logic                                  part_in_valid,
  output logic [5:0]                            part_in_gate,
  output logic                                  part_in_first,
  output logic [PARTITIONS*2*OPERAND_WIDTH-1:0] part_in_x,
  output logic [PARTITIONS*2*OPERAND_WIDTH-1:0] part_in_y,
  output logic [PARTITIONS-1:0]                 part_rd_en,
  output logic [10:0]                           part_rd_addr,
  input  logic [PARTITIONS*WORD_WIDTH-1:0]      part_rd_data,
  input  logic                                  scan_en
);

  // Pairs reach the partitions at this frame phase
  localparam int BROADCAST_PHASE = (FRAME_CYCLES + DEROTATOR_LATENCY) % FRAME_CYCLES;

  logic                       accept;
  logic                       flush;
  logic                       pop;
  logic                       last_pulse_open;
  logic [6:0]                 pairs_left;
  logic                       slot;
  logic [4:0]                 frame_phase;
  logic                       head_valid;
  logic                       head_sop;
  logic [2*SAMPLE_WIDTH-1:0]  head_left;
  logic [2*SAMPLE_WIDTH-1:0]  head_right;
  logic                       input_empty;

  logic                       issue_valid;
  logic [5:0]                 issue_gate;
  logic                       issue_first;
  logic [ANGLE_WIDTH-1:0]     issue_angle;

  logic                       rotated_valid;
  logic [5:0]                 rotated_gate;
  logic                       rotated_first;
  logic [2*OPERAND_WIDTH-1:0] rotated_left;
  logic [2*OPERAND_WIDTH-1:0] rotated_right;

  logic                       dump_start;
  logic [GATES-1:0]           written_mask;
  logic                       dump_busy;
  logic                       estimator_busy;
  logic                       lr_word_valid;
  logic [5:0]                 lr_word_gate;
  logic [WORD_WIDTH-1:0]      lr_word_data;
  logic [5:0]                 table_read_addr;
  logic [ANGLE_WIDTH-1:0]     table_read_data;
  logic                       table_we;
  logic [5:0]                 table_waddr;
  logic [ANGLE_WIDTH-1:0]     table_wdata;

  // Input
  input_stage u_input (
    .clk(clk),
    .rst_n(rst_n),
    .sample_valid(sample_valid),
    .sample_sop(sample_sop),
    .sample_left(sample_left),
    .sample_right(sample_right),
    .sample_ready(sample_ready),
    .accept(accept),
    .flush(flush),
    .pop(pop),
    .last_pulse_open(last_pulse_open),
    .pairs_left(pairs_left),
    .slot(slot),
    .frame_phase(frame_phase),
    .head_valid(head_valid),
    .head_sop(head_sop),
    .head_left(head_left),
    .head_right(head_right),
    .empty(input_empty),
    .scan_en(scan_en)
  );

  // Framing
  integration_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .estimate(estimate),
    .mbist_busy(mbist_busy),
    .integration_length(integration_length),
    .slot(slot),
    .head_valid(head_valid),
    .head_sop(head_sop),
    .input_empty(input_empty),
    .accept(accept),
    .flush(flush),
    .pop(pop),
    .last_pulse_open(last_pulse_open),
    .pairs_left(pairs_left),
    .issue_valid(issue_valid),
    .issue_gate(issue_gate),
    .issue_first(issue_first),
    .dump_start(dump_start),
    .written_mask(written_mask),
    .dump_busy(dump_busy),
    .estimator_busy(estimator_busy),
    .idle(idle),
    .dumping(dumping),
    .angle_hold(angle_hold),
    .pulses(pulses),
    .framing_error(framing_error),
    .scan_en(scan_en)
  );

  // Angles
  angle_table u_angles (
    .clk(clk),
    .rst_n(rst_n),
    .derotator_gate(issue_gate),
    .derotator_angle(issue_angle),
    .estimator_read_gate(table_read_addr),
    .estimator_read_angle(table_read_data),
    .register_gate(angle_addr),
    .register_read_angle(angle_rdata),
    .register_write(angle_we),
    .register_write_angle(angle_wdata),
    .estimator_write(table_we),
    .estimator_write_gate(table_waddr),
    .estimator_write_angle(table_wdata),
    .scan_en(scan_en)
  );

  // Derotation
  derotator u_derotator (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(issue_valid),
    .in_gate(issue_gate),
    .in_first(issue_first),
    .in_left(head_left),
    .in_right(head_right),
    .in_angle(issue_angle),
    .out_valid(rotated_valid),
    .out_gate(rotated_gate),
    .out_first(rotated_first),
    .out_left(rotated_left),
    .out_right(rotated_right),
    .scan_en(scan_en)
  );

  // Broadcast
  broadcast u_broadcast (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(rotated_valid),
    .in_gate(rotated_gate),
    .in_first(rotated_first),
    .in_left(rotated_left),
    .in_right(rotated_right),
    .part_in_valid(part_in_valid),
    .part_in_gate(part_in_gate),
    .part_in_first(part_in_first),
    .part_in_x(part_in_x),
    .part_in_y(part_in_y),
    .scan_en(scan_en)
  );

  // Dump
  result_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .dump_start(dump_start),
    .written_mask(written_mask),
    .rd_en(part_rd_en),
    .rd_addr(part_rd_addr),
    .rd_data(part_rd_data),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_last(result_last),
    .result_ready(result_ready),
    .lr_word_valid(lr_word_valid),
    .lr_word_gate(lr_word_gate),
    .lr_word_data(lr_word_data),
    .dump_busy(dump_busy),
    .dump_done(dump_done),
    .scan_en(scan_en)
  );

  // Angle update
  estimator u_estimator (
    .clk(clk),
    .rst_n(rst_n),
    .start(dump_start),
    .estimate(estimate),
    .shift(estimator_shift),
    .threshold(threshold),
    .word_valid(lr_word_valid),
    .word_gate(lr_word_gate),
    .word_data(lr_word_data),
    .table_read_addr(table_read_addr),
    .table_read_data(table_read_data),
    .table_we(table_we),
    .table_waddr(table_waddr),
    .table_wdata(table_wdata),
    .busy(estimator_busy),
    .scan_en(scan_en)
  );

  // Hand-over checks
  logic dump_start_seen;
  logic update_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_start_seen <= 1'b0;
      update_expected <= 1'b0;
    end else begin
      dump_start_seen <= dump_start;
      update_expected <= dump_start && estimate;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      broadcast_on_frame: assert (!part_in_valid || frame_phase == 5'(BROADCAST_PHASE));
      dump_seen: assert (!dump_start_seen || dump_busy);
      update_seen: assert (!update_expected || estimator_busy);
    end
  end

endmodule
