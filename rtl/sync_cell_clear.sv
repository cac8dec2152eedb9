// Synchronizer chain of STAGES flops (3 or more) whose first flop a second reset also clears
//
// We use it to see another domain's reset. That reset clears the first flop at once, even while our clock is
// stopped, and the flops behind it, which only our own reset clears, take the fall as they take the release.
module sync_cell_clear #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic first_clear_n;
  logic first;
  logic [STAGES-2:0] stage;

  assign first_clear_n = rst_n && clear_n;

  always_ff @(posedge clk or negedge first_clear_n) begin
    if (!first_clear_n) begin
      first <= 1'b0;
    end else begin
      first <= d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-3:0], first};
    end
  end

  assign q = stage[STAGES-2];

endmodule
