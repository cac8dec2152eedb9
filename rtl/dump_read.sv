// Dump read path of the partition.
// A registered request {gate, lag} is decoded straight into a read of the macro that holds the
// lag, at the rank address under the gate. The macro's rdata register takes the word at the next
// edge and the output register one edge later, so rd_data follows rd_en by READ_LATENCY edges.
module dump_read
  import frp_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  request_valid,
  input  logic [10:0]           request_address,
  input  logic [WORD_WIDTH-1:0] read_data [MACROS],
  output logic [MACROS-1:0]     dump_read,
  output logic [7:0]            dump_address,
  output logic [WORD_WIDTH-1:0] rd_data
);

  logic [5:0]            gate;
  logic [4:0]            lag;
  logic [1:0]            rank;
  logic                  lag_in_range;
  logic [MACROS-1:0]     select_read;
  logic [MACROS-1:0]     select_data;
  logic [WORD_WIDTH-1:0] selected;
  logic                  word_loaded;

  assign gate = request_address[10:5];
  assign lag = request_address[4:0];

  // Macro and rank of the lag
  always_comb begin
    dump_read = '0;
    rank = '0;
    lag_in_range = 1'b0;
    for (int lag_index = 0; lag_index < LAGS; lag_index++) begin
      if (lag == 5'(lag_index)) begin
        dump_read[(lag_index / LAGS_PER_LANE) * MACROS_PER_LANE + lag_macro(lag_index % LAGS_PER_LANE)] = request_valid;
        rank = lag_rank(lag_index % LAGS_PER_LANE);
        lag_in_range = 1'b1;
      end
    end
  end

  assign dump_address = {gate, rank};

  // Word select follows the read
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      select_read <= '0;
      select_data <= '0;
    end else begin
      select_read <= dump_read;
      select_data <= select_read;
    end
  end

  always_comb begin
    selected = '0;
    for (int macro = 0; macro < MACROS; macro++) begin
      selected = selected | (read_data[macro] & {WORD_WIDTH{select_data[macro]}});
    end
  end

  // The output register loads a word and the zero after it, and otherwise holds its zero
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_loaded <= 1'b0;
    end else begin
      word_loaded <= |select_data;
    end
  end

  gated_register #(
    .WIDTH(WORD_WIDTH)
  ) u_rd_data (
    .clk(clk),
    .reset_n(reset_n),
    .enable(|select_data | word_loaded),
    .test_enable(scan_en),
    .d(selected),
    .q(rd_data)
  );

  // Dump lags stop at LAGS-1
  always_ff @(posedge clk) begin
    if (reset_n) begin
      lag_range: assert (!request_valid || lag_in_range);
    end
  end

endmodule
