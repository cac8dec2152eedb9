// Mankato-FRP top level
module frp_top
  import frp_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic        sample_sop,
  input  logic [31:0] sample_left,
  input  logic [31:0] sample_right,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data,
  output logic        result_last,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  localparam int OPERAND_BITS = 2 * OPERAND_WIDTH;

  // Clock roots
  logic core_root;
  logic reg_root;

  // Resets. Each is also sampled as data by the other domains' crossings, which see it through a synchronizer.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_sync_n;
  logic reg_rst_sync_n;
  logic tap_rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */

  // Crossing status that only some receivers use
  /* verilator lint_off UNUSEDSIGNAL */
  logic request_blocked;
  logic start_blocked;
  logic done_core_in_reset;
  logic ack_ready;
  logic done_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  // Register port crossing
  logic        request_toggle;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        command_request;
  logic        command_take;
  logic        port_in_reset;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        ack_request;
  logic        ack_take;
  logic        ack_blocked;
  logic        core_in_reset;
  logic        request_ready;
  logic        request_ready_sync;
  logic        core_irq;

  // Control and status
  logic        enable;
  logic        estimate;
  logic [7:0]  integration_length;
  logic [3:0]  estimator_shift;
  logic [31:0] threshold;
  logic        idle;
  logic        dumping;
  logic [7:0]  pulses;
  logic        framing_error;
  logic        dump_done;
  logic        angle_we;
  logic [5:0]  angle_addr;
  logic [15:0] angle_wdata;
  logic [15:0] angle_rdata;
  logic        angle_hold;

  // MBIST crossing and port
  logic                    start_toggle;
  logic [TOTAL_MACROS-1:0] start_mask;
  logic [1:0]              start_tag;
  logic                    start_request;
  logic                    start_take;
  logic                    start_ready;
  logic                    start_ready_sync;
  logic                    tap_in_reset;
  logic                    done_toggle;
  logic                    done_valid;
  logic                    done_valid_sync;
  logic                    done_blocked;
  logic                    done_refused;
  logic [TOTAL_MACROS-1:0] done_fail;
  logic [1:0]              done_tag;
  logic                    done_request;
  logic                    done_take;
  logic                    mbist_busy;
  logic                    bist_en;
  logic [TOTAL_MACROS-1:0] bist_select;
  logic                    bist_men;
  logic                    bist_wen;
  logic                    bist_ren;
  logic [7:0]              bist_addr;
  logic                    bist_data;
  logic                    bist_compare;
  logic                    bist_clear;
  logic [TOTAL_MACROS-1:0] bist_fail;

  // Partition operands and dump reads
  logic                                part_in_valid;
  logic [5:0]                          part_in_gate;
  logic                                part_in_first;
  logic [PARTITIONS*OPERAND_BITS-1:0]  part_in_x;
  logic [PARTITIONS*OPERAND_BITS-1:0]  part_in_y;
  logic [PARTITIONS-1:0]               part_rd_en;
  logic [10:0]                         part_rd_addr;
  logic [PARTITIONS*WORD_WIDTH-1:0]    part_rd_data;

  // Chains are stitched after placement, so the partitions' outputs end here for now
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PARTITIONS*8-1:0] part_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // Clock controllers
  clock_controller u_core_clock (
    .func_clk(core_clk),
    .rst_n(core_rst_n),
    .tck(tck),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .root_clk(core_root)
  );

  clock_controller u_reg_clock (
    .func_clk(reg_clk),
    .rst_n(reg_rst_n),
    .tck(tck),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .root_clk(reg_root)
  );

  // Reset synchronizers
  reset_synchronizer u_core_reset (
    .clk(core_root),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  reset_synchronizer u_reg_reset (
    .clk(reg_root),
    .rst_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(reg_rst_sync_n)
  );

  reset_synchronizer u_tap_reset (
    .clk(tck),
    .rst_n(trst_n),
    .test_mode(test_mode),
    .rst_sync_n(tap_rst_sync_n)
  );

  // Register port
  register_port u_reg_port (
    .clk(reg_root),
    .rst_n(reg_rst_sync_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .request_toggle(request_toggle),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .ack_request(ack_request),
    .ack_blocked(ack_blocked),
    .core_in_reset(core_in_reset),
    .ack_take(ack_take),
    .ack_rdata(ack_rdata),
    .core_irq(core_irq)
  );

  // The core's request receiver tells the port when it is ready after a reset of either side, and until then
  // the port's acknowledge receiver stays blocked, which also keeps the port from sending
  toggle_receiver #(
    .READY(1'b1)
  ) u_reg_request_crossing (
    .clk(core_root),
    .rst_n(core_rst_sync_n),
    .sender_rst_n(reg_rst_sync_n),
    .toggle(request_toggle),
    .take(command_take),
    .hold(1'b0),
    .request(command_request),
    .sender_in_reset(port_in_reset),
    .blocked(request_blocked),
    .ready(request_ready)
  );

  sync_cell #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_request_ready_sync (
    .clk(reg_root),
    .rst_n(reg_rst_sync_n),
    .d(request_ready),
    .q(request_ready_sync)
  );

  toggle_receiver u_reg_ack_crossing (
    .clk(reg_root),
    .rst_n(reg_rst_sync_n),
    .sender_rst_n(core_rst_sync_n),
    .toggle(ack_toggle),
    .take(ack_take),
    .hold(!request_ready_sync),
    .request(ack_request),
    .sender_in_reset(core_in_reset),
    .blocked(ack_blocked),
    .ready(ack_ready)
  );

  register_block u_registers (
    .clk(core_root),
    .rst_n(core_rst_sync_n),
    .command_request(command_request),
    .port_in_reset(port_in_reset),
    .command_take(command_take),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata),
    .irq(core_irq),
    .enable(enable),
    .estimate(estimate),
    .integration_length(integration_length),
    .estimator_shift(estimator_shift),
    .threshold(threshold),
    .idle(idle),
    .dumping(dumping),
    .pulses(pulses),
    .framing_error(framing_error),
    .dump_done(dump_done),
    .mbist_busy(mbist_busy),
    .angle_we(angle_we),
    .angle_addr(angle_addr),
    .angle_wdata(angle_wdata),
    .angle_rdata(angle_rdata),
    .angle_hold(angle_hold)
  );

  // TAP and MBIST
  // The TAP state machine takes trst_n directly, and its MBIST status the synchronized reset
  tap_controller u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .rst_n(tap_rst_sync_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .start_toggle(start_toggle),
    .start_mask(start_mask),
    .start_tag(start_tag),
    .done_request(done_request),
    .done_blocked(done_blocked),
    .done_take(done_take),
    .done_valid(done_valid_sync),
    .done_refused(done_refused),
    .done_fail(done_fail),
    .done_tag(done_tag),
    .scan_en(scan_en)
  );

  // As for the register port: the TAP's done receiver stays blocked, and the TAP holds its starts, until the
  // engine's start receiver is ready
  toggle_receiver #(
    .READY(1'b1)
  ) u_mbist_start_crossing (
    .clk(core_root),
    .rst_n(core_rst_sync_n),
    .sender_rst_n(tap_rst_sync_n),
    .toggle(start_toggle),
    .take(start_take),
    .hold(1'b0),
    .request(start_request),
    .sender_in_reset(tap_in_reset),
    .blocked(start_blocked),
    .ready(start_ready)
  );

  sync_cell #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_start_ready_sync (
    .clk(tck),
    .rst_n(tap_rst_sync_n),
    .d(start_ready),
    .q(start_ready_sync)
  );

  toggle_receiver u_mbist_done_crossing (
    .clk(tck),
    .rst_n(tap_rst_sync_n),
    .sender_rst_n(core_rst_sync_n),
    .toggle(done_toggle),
    .take(done_take),
    .hold(!start_ready_sync),
    .request(done_request),
    .sender_in_reset(done_core_in_reset),
    .blocked(done_blocked),
    .ready(done_ready)
  );

  // The result's valid flag is a level that changes before the done toggle, or at a core reset
  sync_cell #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_mbist_valid_sync (
    .clk(tck),
    .rst_n(tap_rst_sync_n),
    .d(done_valid),
    .q(done_valid_sync)
  );

  mbist_engine u_mbist (
    .clk(core_root),
    .rst_n(core_rst_sync_n),
    .start_request(start_request),
    .tap_in_reset(tap_in_reset),
    .start_take(start_take),
    .start_mask(start_mask),
    .start_tag(start_tag),
    .done_toggle(done_toggle),
    .done_valid(done_valid),
    .done_refused(done_refused),
    .done_fail(done_fail),
    .done_tag(done_tag),
    .enable(enable),
    .idle(idle),
    .busy(mbist_busy),
    .bist_en(bist_en),
    .bist_select(bist_select),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .scan_en(scan_en)
  );

  // Datapath
  core_datapath u_datapath (
    .clk(core_root),
    .rst_n(core_rst_sync_n),
    .sample_valid(sample_valid),
    .sample_sop(sample_sop),
    .sample_left(sample_left),
    .sample_right(sample_right),
    .sample_ready(sample_ready),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_last(result_last),
    .result_ready(result_ready),
    .enable(enable),
    .estimate(estimate),
    .integration_length(integration_length),
    .estimator_shift(estimator_shift),
    .threshold(threshold),
    .mbist_busy(mbist_busy),
    .angle_we(angle_we),
    .angle_addr(angle_addr),
    .angle_wdata(angle_wdata),
    .angle_rdata(angle_rdata),
    .angle_hold(angle_hold),
    .idle(idle),
    .dumping(dumping),
    .pulses(pulses),
    .framing_error(framing_error),
    .dump_done(dump_done),
    .part_in_valid(part_in_valid),
    .part_in_gate(part_in_gate),
    .part_in_first(part_in_first),
    .part_in_x(part_in_x),
    .part_in_y(part_in_y),
    .part_rd_en(part_rd_en),
    .part_rd_addr(part_rd_addr),
    .part_rd_data(part_rd_data),
    .scan_en(scan_en)
  );

  // Lag partitions: LL, RR, LR, RL. Partition p takes top scan inputs 8p to 8p+7.
  frp_partition u_part_ll (
    .clk(core_root),
    .rst_n(core_rst_sync_n),
    .in_valid(part_in_valid),
    .in_gate(part_in_gate),
    .in_first(part_in_first),
    .in_x(part_in_x[0*OPERAND_BITS +: OPERAND_BITS]),
    .in_y(part_in_y[0*OPERAND_BITS +: OPERAND_BITS]),
    .rd_en(part_rd_en[0]),
    .rd_addr(part_rd_addr),
    .rd_data(part_rd_data[0*WORD_WIDTH +: WORD_WIDTH]),
    .bist_en(bist_en),
    .bist_select(bist_select[0*MACROS +: MACROS]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0*MACROS +: MACROS]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0*8 +: 8]),
    .scan_out(part_scan_out[0*8 +: 8])
  );

  frp_partition u_part_rr (
    .clk(core_root),
    .rst_n(core_rst_sync_n),
    .in_valid(part_in_valid),
    .in_gate(part_in_gate),
    .in_first(part_in_first),
    .in_x(part_in_x[1*OPERAND_BITS +: OPERAND_BITS]),
    .in_y(part_in_y[1*OPERAND_BITS +: OPERAND_BITS]),
    .rd_en(part_rd_en[1]),
    .rd_addr(part_rd_addr),
    .rd_data(part_rd_data[1*WORD_WIDTH +: WORD_WIDTH]),
    .bist_en(bist_en),
    .bist_select(bist_select[1*MACROS +: MACROS]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1*MACROS +: MACROS]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1*8 +: 8]),
    .scan_out(part_scan_out[1*8 +: 8])
  );

  frp_partition u_part_lr (
    .clk(core_root),
    .rst_n(core_rst_sync_n),
    .in_valid(part_in_valid),
    .in_gate(part_in_gate),
    .in_first(part_in_first),
    .in_x(part_in_x[2*OPERAND_BITS +: OPERAND_BITS]),
    .in_y(part_in_y[2*OPERAND_BITS +: OPERAND_BITS]),
    .rd_en(part_rd_en[2]),
    .rd_addr(part_rd_addr),
    .rd_data(part_rd_data[2*WORD_WIDTH +: WORD_WIDTH]),
    .bist_en(bist_en),
    .bist_select(bist_select[2*MACROS +: MACROS]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[2*MACROS +: MACROS]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2*8 +: 8]),
    .scan_out(part_scan_out[2*8 +: 8])
  );

  frp_partition u_part_rl (
    .clk(core_root),
    .rst_n(core_rst_sync_n),
    .in_valid(part_in_valid),
    .in_gate(part_in_gate),
    .in_first(part_in_first),
    .in_x(part_in_x[3*OPERAND_BITS +: OPERAND_BITS]),
    .in_y(part_in_y[3*OPERAND_BITS +: OPERAND_BITS]),
    .rd_en(part_rd_en[3]),
    .rd_addr(part_rd_addr),
    .rd_data(part_rd_data[3*WORD_WIDTH +: WORD_WIDTH]),
    .bist_en(bist_en),
    .bist_select(bist_select[3*MACROS +: MACROS]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[3*MACROS +: MACROS]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3*8 +: 8]),
    .scan_out(part_scan_out[3*8 +: 8])
  );

endmodule
