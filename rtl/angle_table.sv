// Derotation angle of each gate, in flops, with three read ports and two write ports
module angle_table
  import frp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [5:0]             derotator_gate,
  output logic [ANGLE_WIDTH-1:0] derotator_angle,
  input  logic [5:0]             estimator_read_gate,
  output logic [ANGLE_WIDTH-1:0] estimator_read_angle,
  input  logic [5:0]             register_gate,
  output logic [ANGLE_WIDTH-1:0] register_read_angle,
  input  logic                   register_write,
  input  logic [ANGLE_WIDTH-1:0] register_write_angle,
  input  logic                   estimator_write,
  input  logic [5:0]             estimator_write_gate,
  input  logic [ANGLE_WIDTH-1:0] estimator_write_angle,
  input  logic                   scan_en
);

  logic [ANGLE_WIDTH-1:0] angle [GATES];

  // Writes
  // The register block holds its accesses during the update, so the two writes never meet.
  // Should they, the register write wins for its gate.
  for (genvar gate = 0; gate < GATES; gate++) begin : g_entry
    logic register_hit;
    logic estimator_hit;

    assign register_hit = register_write && register_gate == 6'(gate);
    assign estimator_hit = estimator_write && estimator_write_gate == 6'(gate);

    gated_register #(
      .WIDTH(ANGLE_WIDTH)
    ) u_angle (
      .clk(clk),
      .reset_n(rst_n),
      .enable(register_hit || estimator_hit),
      .test_enable(scan_en),
      .d(register_hit ? register_write_angle : estimator_write_angle),
      .q(angle[gate])
    );
  end

  // Reads
  assign derotator_angle = angle[derotator_gate];
  assign estimator_read_angle = angle[estimator_read_gate];
  assign register_read_angle = angle[register_gate];

  // Write check
  always_ff @(posedge clk) begin
    if (rst_n) begin
      single_writer: assert (!(register_write && estimator_write));
    end
  end

endmodule
