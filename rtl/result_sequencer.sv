// Dump sequencer for the four partitions' accumulators
//
// On dump_start we walk partitions LL, RR, LR and RL, gates 0 to 63 and lags 0 to 23, and issue one
// partition read per cycle while the output FIFO has a free credit. A credit is taken when a read is
// issued and given back when its word leaves the FIFO, so every read in flight already owns an entry
// and a framer stall can never drop a word. Words of unwritten gates are zeroed as they are captured,
// and every LR lag-0 word is passed to the estimator in the same cycle as it enters the FIFO.
module result_sequencer
  import frp_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               dump_start,
  input  logic [GATES-1:0]                   written_mask,
  output logic [PARTITIONS-1:0]              rd_en,
  output logic [10:0]                        rd_addr,
  input  logic [PARTITIONS*WORD_WIDTH-1:0]   rd_data,
  output logic                               result_valid,
  output logic [WORD_WIDTH-1:0]              result_data,
  output logic                               result_last,
  input  logic                               result_ready,
  output logic                               lr_word_valid,
  output logic [5:0]                         lr_word_gate,
  output logic [WORD_WIDTH-1:0]              lr_word_data,
  output logic                               dump_busy,
  output logic                               dump_done,
  input  logic                               scan_en
);

  // A credit is held from the issue decision until the pop is seen again: the issue register, the
  // partition's READ_LATENCY, the capture register, one cycle in the FIFO and the pop itself.
  localparam int ROUND_TRIP = READ_LATENCY + 4;
  localparam int FIFO_DEPTH = ROUND_TRIP;
  localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH);
  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1);
  localparam int LR_PARTITION = 2;

  // Read address walk
  logic       issuing;
  logic [1:0] issue_partition;
  logic [5:0] issue_gate;
  logic [4:0] issue_lag;
  logic       issue;
  logic       issue_final;

  logic [COUNT_WIDTH-1:0] credits_used;
  logic                   pop;

  assign issue = issuing && (credits_used < COUNT_WIDTH'(FIFO_DEPTH));
  assign issue_final = (issue_partition == 2'(PARTITIONS - 1)) && (issue_gate == 6'(GATES - 1)) && (issue_lag == 5'(LAGS - 1));

  logic       walk_start;
  logic       issuing_next;
  logic [1:0] partition_next;
  logic [5:0] gate_next;
  logic [4:0] lag_next;

  assign walk_start = dump_start && !dump_busy;

  always_comb begin
    issuing_next = issuing && !issue_final;
    partition_next = issue_partition;
    gate_next = issue_gate;
    lag_next = issue_lag + 5'd1;
    if (issue_lag == 5'(LAGS - 1)) begin
      lag_next = '0;
      gate_next = issue_gate + 6'd1;
      if (issue_gate == 6'(GATES - 1)) begin
        partition_next = issue_partition + 2'd1;
      end
    end
    if (walk_start) begin
      issuing_next = 1'b1;
      partition_next = '0;
      gate_next = '0;
      lag_next = '0;
    end
  end

  gated_register #(
    .WIDTH(1 + 2 + 6 + 5)
  ) u_walk (
    .clk(clk),
    .reset_n(rst_n),
    .enable(walk_start || issue),
    .test_enable(scan_en),
    .d({issuing_next, partition_next, gate_next, lag_next}),
    .q({issuing, issue_partition, issue_gate, issue_lag})
  );

  // Credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_used <= '0;
    end else begin
      case ({issue, pop})
        2'b10: credits_used <= credits_used + 1'b1;
        2'b01: credits_used <= credits_used - 1'b1;
        default: credits_used <= credits_used;
      endcase
    end
  end

  // Partition read port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        rd_en[p] <= issue && (issue_partition == 2'(p));
      end
    end
  end

  gated_register #(
    .WIDTH(11)
  ) u_read_address (
    .clk(clk),
    .reset_n(rst_n),
    .enable(issue),
    .test_enable(scan_en),
    .d({issue_gate, issue_lag}),
    .q(rd_addr)
  );

  // Word tags, delayed to meet the partition's read data
  logic       tag_valid [READ_LATENCY+1];
  logic [1:0] tag_partition [READ_LATENCY+1];
  logic [5:0] tag_gate [READ_LATENCY+1];
  logic       tag_lag_zero [READ_LATENCY+1];
  logic       tag_written [READ_LATENCY+1];
  logic       tag_final [READ_LATENCY+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= READ_LATENCY; k++) begin
        tag_valid[k] <= 1'b0;
        tag_partition[k] <= '0;
        tag_gate[k] <= '0;
        tag_lag_zero[k] <= 1'b0;
        tag_written[k] <= 1'b0;
        tag_final[k] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= issue;
      tag_partition[0] <= issue_partition;
      tag_gate[0] <= issue_gate;
      tag_lag_zero[0] <= (issue_lag == '0);
      tag_written[0] <= written_mask[issue_gate];
      tag_final[0] <= issue_final;
      for (int k = 1; k <= READ_LATENCY; k++) begin
        tag_valid[k] <= tag_valid[k-1];
        tag_partition[k] <= tag_partition[k-1];
        tag_gate[k] <= tag_gate[k-1];
        tag_lag_zero[k] <= tag_lag_zero[k-1];
        tag_written[k] <= tag_written[k-1];
        tag_final[k] <= tag_final[k-1];
      end
    end
  end

  // Capture and zeroing
  logic                  capture_valid;
  logic [WORD_WIDTH-1:0] capture_data;
  logic [5:0]            capture_gate;
  logic                  capture_final;
  logic [1:0]            arriving_partition;

  assign arriving_partition = tag_partition[READ_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      lr_word_valid <= 1'b0;
    end else begin
      capture_valid <= tag_valid[READ_LATENCY];
      lr_word_valid <= tag_valid[READ_LATENCY] && tag_lag_zero[READ_LATENCY] && (arriving_partition == 2'(LR_PARTITION));
    end
  end

  gated_register #(
    .WIDTH(WORD_WIDTH + 6 + 1)
  ) u_capture (
    .clk(clk),
    .reset_n(rst_n),
    .enable(tag_valid[READ_LATENCY]),
    .test_enable(scan_en),
    .d({tag_written[READ_LATENCY] ? rd_data[arriving_partition*WORD_WIDTH +: WORD_WIDTH] : WORD_WIDTH'(0),
        tag_gate[READ_LATENCY], tag_final[READ_LATENCY]}),
    .q({capture_data, capture_gate, capture_final})
  );

  assign lr_word_gate = capture_gate;
  assign lr_word_data = capture_data;

  // Output FIFO
  logic [WORD_WIDTH-1:0]    fifo_data [FIFO_DEPTH];
  logic                     fifo_final [FIFO_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   fifo_count;

  assign pop = (fifo_count != '0) && (!result_valid || result_ready);

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    gated_register #(
      .WIDTH(WORD_WIDTH + 1)
    ) u_entry (
      .clk(clk),
      .reset_n(1'b1),
      .enable(capture_valid && write_pointer == POINTER_WIDTH'(entry)),
      .test_enable(scan_en),
      .d({capture_data, capture_final}),
      .q({fifo_data[entry], fifo_final[entry]})
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (capture_valid) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(FIFO_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(FIFO_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      case ({capture_valid, pop})
        2'b10: fifo_count <= fifo_count + 1'b1;
        2'b01: fifo_count <= fifo_count - 1'b1;
        default: fifo_count <= fifo_count;
      endcase
    end
  end

  // Result port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (pop) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  gated_register #(
    .WIDTH(WORD_WIDTH + 1)
  ) u_result (
    .clk(clk),
    .reset_n(rst_n),
    .enable(pop),
    .test_enable(scan_en),
    .d({fifo_data[read_pointer], fifo_final[read_pointer]}),
    .q({result_data, result_last})
  );

  // Dump status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_busy <= 1'b0;
      dump_done <= 1'b0;
    end else begin
      dump_done <= result_valid && result_ready && result_last;
      if (dump_start && !dump_busy) begin
        dump_busy <= 1'b1;
      end else if (result_valid && result_ready && result_last) begin
        dump_busy <= 1'b0;
      end
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      fifo_no_overflow: assert (!capture_valid || pop || (fifo_count < COUNT_WIDTH'(FIFO_DEPTH)));
      credits_bounded: assert (credits_used <= COUNT_WIDTH'(FIFO_DEPTH));
      credits_cover_fifo: assert (fifo_count <= credits_used);
      start_when_idle: assert (!dump_start || !dump_busy);
    end
  end

endmodule
