// Reset synchronizer: asserted asynchronously, released through two flops, taken from the port in test mode
module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released;

  sync_cell #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_release (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(released)
  );

  // Scan bypass
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule
