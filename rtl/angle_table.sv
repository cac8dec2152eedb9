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
  input  logic [ANGLE_WIDTH-1:0] estimator_write_angle
);

  logic [ANGLE_WIDTH-1:0] angle [GATES];

  // Writes
  // The register block holds its accesses during the update, so the two writes never meet.
  // Should they, the register write wins for its gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int gate = 0; gate < GATES; gate++) begin
        angle[gate] <= '0;
      end
    end else begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (register_write && register_gate == 6'(gate)) begin
          angle[gate] <= register_write_angle;
        end else if (estimator_write && estimator_write_gate == 6'(gate)) begin
          angle[gate] <= estimator_write_angle;
        end
      end
    end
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
