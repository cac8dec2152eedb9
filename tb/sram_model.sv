// Behavioural model of the 256x64 SRAM macro with its BIST port, and a stuck cell for MBIST tests
`timescale 1ns / 1ps

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  logic [63:0] memory [256];
  logic [63:0] read_data;
  int          index;
  int          accesses;
  int          epoch;

  // Port select
  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  assign A_DOUT = read_data;

  // Macro number from the instance path: partition (u_part_ll, rr, lr, rl), lane and macro in the lane. A
  // path without them (another bench) gets -1 and never sees a fault.
  function automatic int macro_index(string path);
    int partition = -1;
    int lane = -1;
    int macro = -1;
    for (int i = 0; i + 9 <= path.len(); i++) begin
      case (path.substr(i, i + 8))
        "u_part_ll": partition = 0;
        "u_part_rr": partition = 1;
        "u_part_lr": partition = 2;
        "u_part_rl": partition = 3;
        default: ;
      endcase
      if (path.substr(i, i + 6) == "g_lane[") lane = path.getc(i + 7) - "0";
      if (path.substr(i, i + 7) == "g_macro[") macro = path.getc(i + 8) - "0";
    end
    if (partition < 0 || lane < 0 || lane > 2 || macro < 0 || macro > 1) return -1;
    return partition * 6 + lane * 2 + macro;
  endfunction

  initial begin
    index = macro_index($sformatf("%m"));
    accesses = 0;
    epoch = 0;
  end

  // The stuck cell holds its value through writes and shows it on reads
  function automatic logic [63:0] with_fault(logic [63:0] word, bit stuck);
    logic [63:0] result;
    result = word;
    if (stuck) result[sram_fault_pkg::fault_bit[index]] = sram_fault_pkg::fault_value[index];
    return result;
  endfunction

  // Access
  always @(posedge clock) begin
    logic        stuck;
    logic [63:0] written;

    if (epoch != sram_fault_pkg::fault_epoch) begin
      epoch = sram_fault_pkg::fault_epoch;
      accesses = 0;
    end

    stuck = 1'b0;
    if (enable && (write || read) && index >= 0 && sram_fault_pkg::fault_on[index]
        && int'(address) == sram_fault_pkg::fault_address[index]) begin
      stuck = accesses >= sram_fault_pkg::fault_delay[index]
              && (sram_fault_pkg::fault_span[index] == 0
                  || accesses < sram_fault_pkg::fault_delay[index] + sram_fault_pkg::fault_span[index]);
      accesses++;
    end

    // A write with read set also returns the written word
    if (enable && write) begin
      written = with_fault((memory[address] & ~mask) | (data & mask), stuck);
      memory[address] <= written;
      if (read) read_data <= written;
    end else if (enable && read) begin
      read_data <= with_fault(memory[address], stuck);
    end
  end

endmodule
