// Partition reset, asserted at once and released through the partition's own synchronizer
module partition_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n
);

  logic synchronized_n;

  sync_cell #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(synchronized_n)
  );

  // Scan capture must control the reset, so test mode takes it straight from the port. The
  // kit mux keeps the choice in one cell, free of the glitch that a gate-built mux can give.
  clock_mux u_test_mux (
    .clk0(synchronized_n),
    .clk1(rst_n),
    .select(test_mode),
    .clk_out(reset_n)
  );

endmodule
