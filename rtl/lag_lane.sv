// Accumulate loop of one lag lane and its macros.
// Every cycle one macro of the lane reads the accumulator of the lag being issued, and another
// writes back the sum of the lag issued three cycles before (read, rdata, sum, write). The
// lag-to-macro table keeps the two apart. A pair of an integration's first pulse reads nothing,
// since its write-back takes the product alone. Dump reads and the BIST port reach the same macros,
// and each macro's own rdata register serves all three.
module lag_lane
  import frp_pkg::*;
#(
  parameter int LAG_BITS = $clog2(LAGS_PER_LANE)
) (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_en,
  input  logic                            issue_valid,
  input  logic [LAG_BITS-1:0]             issue_lag,
  input  logic [5:0]                      issue_gate,
  input  logic                            issue_first,
  input  logic                            retire_valid,
  input  logic [LAG_BITS-1:0]             retire_lag,
  input  logic [5:0]                      retire_gate,
  input  logic                            retire_first,
  input  logic signed [PRODUCT_WIDTH-1:0] product_real,
  input  logic signed [PRODUCT_WIDTH-1:0] product_imag,
  input  logic [MACROS_PER_LANE-1:0]      dump_read,
  input  logic [7:0]                      dump_address,
  input  logic [MACROS_PER_LANE-1:0]      bist_enable,
  input  logic                            bist_men,
  input  logic                            bist_wen,
  input  logic                            bist_ren,
  input  logic [7:0]                      bist_address,
  input  logic                            bist_data,
  output logic [WORD_WIDTH-1:0]           read_data [MACROS_PER_LANE]
);

  logic [MACROS_PER_LANE-1:0] read_select;
  logic [MACROS_PER_LANE-1:0] write_select;
  logic [1:0]                 read_rank;
  logic [1:0]                 write_rank;
  logic [WORD_WIDTH-1:0]      retire_data;

  logic [MACROS_PER_LANE-1:0] read_request;
  logic [MACROS_PER_LANE-1:0] write_request;
  logic [7:0]                 request_address [MACROS_PER_LANE];
  logic signed [ACC_WIDTH-1:0] sum_real;
  logic signed [ACC_WIDTH-1:0] sum_imag;
  logic signed [ACC_WIDTH-1:0] sum_real_next;
  logic signed [ACC_WIDTH-1:0] sum_imag_next;
  logic signed [ACC_WIDTH-1:0] base_real;
  logic signed [ACC_WIDTH-1:0] base_imag;

  // Lag-to-macro lookup
  always_comb begin
    read_select = '0;
    read_rank = '0;
    write_select = '0;
    write_rank = '0;
    for (int lag = 0; lag < LAGS_PER_LANE; lag++) begin
      if (issue_lag == LAG_BITS'(lag)) begin
        read_select[lag_macro(lag)] = issue_valid & !issue_first;
        read_rank = lag_rank(lag);
      end
      if (retire_lag == LAG_BITS'(lag)) begin
        write_select[lag_macro(lag)] = retire_valid;
        write_rank = lag_rank(lag);
      end
    end
  end

  // Macro requests for the coming edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_request <= '0;
      write_request <= '0;
      for (int macro = 0; macro < MACROS_PER_LANE; macro++) begin
        request_address[macro] <= '0;
      end
    end else begin
      read_request <= read_select;
      write_request <= write_select;
      for (int macro = 0; macro < MACROS_PER_LANE; macro++) begin
        request_address[macro] <= read_select[macro] ? {issue_gate, read_rank} : {retire_gate, write_rank};
      end
    end
  end

  // Sum of the retiring lag
  always_comb begin
    retire_data = '0;
    for (int macro = 0; macro < MACROS_PER_LANE; macro++) begin
      if (write_select[macro]) begin
        retire_data = read_data[macro];
      end
    end
  end

  assign base_real = retire_first ? '0 : retire_data[ACC_WIDTH-1:0];
  assign base_imag = retire_first ? '0 : retire_data[WORD_WIDTH-1:ACC_WIDTH];

  assign sum_real_next = base_real + ACC_WIDTH'(product_real);
  assign sum_imag_next = base_imag + ACC_WIDTH'(product_imag);

  // The sum registers drive the macros' DIN and load only for a retiring lag
  gated_register #(
    .WIDTH(WORD_WIDTH)
  ) u_sum (
    .clk(clk),
    .reset_n(reset_n),
    .enable(retire_valid),
    .test_enable(scan_en),
    .d({sum_imag_next, sum_real_next}),
    .q({sum_imag, sum_real})
  );

  // Macros
  for (genvar macro = 0; macro < MACROS_PER_LANE; macro++) begin : g_macro
    logic                  men;
    logic                  ren;
    logic                  wen;
    logic [7:0]            address;
    logic                  bist_access;
    logic                  read_done;
    logic                  gated_clk;
    logic [WORD_WIDTH-1:0] dout;
    logic [3:0]            requests;

    assign men = read_request[macro] | write_request[macro] | dump_read[macro];
    assign ren = read_request[macro] | dump_read[macro];
    assign wen = write_request[macro];
    assign address = dump_read[macro] ? dump_address : request_address[macro];
    assign bist_access = bist_enable[macro] & bist_men;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(men | bist_access),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    sram_256x64 u_memory (
      .clk(gated_clk),
      .men(men),
      .wen(wen),
      .ren(ren),
      .addr(address),
      .din({sum_imag, sum_real}),
      .dout(dout),
      .bist_en(bist_enable[macro]),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_address),
      .bist_din({WORD_WIDTH{bist_data}})
    );

    // Read data
    // The rdata register loads only in the cycle after a functional, dump or BIST read, from a flag
    // registered with the read, so the lane, the dump and the BIST compare see the same words.
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        read_done <= 1'b0;
      end else begin
        read_done <= ren | (bist_access & bist_ren);
      end
    end

    gated_register #(
      .WIDTH(WORD_WIDTH)
    ) u_read_data (
      .clk(clk),
      .reset_n(reset_n),
      .enable(read_done),
      .test_enable(scan_en),
      .d(dout),
      .q(read_data[macro])
    );

    // One access per macro and cycle
    assign requests = {read_request[macro], write_request[macro], dump_read[macro], bist_access};
    always_ff @(posedge clk) begin
      if (reset_n) begin
        single_access: assert ((requests & (requests - 4'd1)) == 4'd0);
      end
    end
  end

endmodule
