// Centre register of the derotated pair, wired as each partition's two operands
module broadcast
  import frp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  in_valid,
  input  logic [5:0]                            in_gate,
  input  logic                                  in_first,
  input  logic [2*OPERAND_WIDTH-1:0]            in_left,
  input  logic [2*OPERAND_WIDTH-1:0]            in_right,
  output logic                                  part_in_valid,
  output logic [5:0]                            part_in_gate,
  output logic                                  part_in_first,
  output logic [PARTITIONS*2*OPERAND_WIDTH-1:0] part_in_x,
  output logic [PARTITIONS*2*OPERAND_WIDTH-1:0] part_in_y,
  input  logic                                  scan_en
);

  logic [2*OPERAND_WIDTH-1:0] left;
  logic [2*OPERAND_WIDTH-1:0] right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_in_valid <= 1'b0;
    end else begin
      part_in_valid <= in_valid;
    end
  end

  // Operands load only when a pair is sent, and hold between pairs
  gated_register #(
    .WIDTH(6 + 1 + 4 * OPERAND_WIDTH)
  ) u_operands (
    .clk(clk),
    .reset_n(1'b1),
    .enable(in_valid),
    .test_enable(scan_en),
    .d({in_gate, in_first, in_left, in_right}),
    .q({part_in_gate, part_in_first, left, right})
  );

  // Partitions LL, RR, LR, RL
  assign part_in_x = {right, left, right, left};
  assign part_in_y = {left, right, right, left};

endmodule
