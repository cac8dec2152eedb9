// Register loaded with an enable, behind test-enabled clock gates
// Each gate opens at most eight flops, because the kit's fanout limit of 8 binds clock nets too and a
// gate that drives its flops directly needs no tree of its own.
module gated_register #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GROUP = 8;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LOW = group * GROUP;
    localparam int HIGH = (LOW + GROUP < WIDTH ? LOW + GROUP : WIDTH) - 1;

    logic gated_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge reset_n) begin
      if (!reset_n) begin
        q[HIGH:LOW] <= RESET_VALUE[HIGH:LOW];
      end else begin
        q[HIGH:LOW] <= d[HIGH:LOW];
      end
    end
  end

endmodule
