// Clock root controller for one functional clock
//
// In mission mode the root is the functional clock, and in shift it is TCK through the test multiplexer. In
// capture the gate on the functional clock opens for exactly two cycles after the synchronized fall of scan_en
// and stays shut until scan_en rises. The tester changes scan_en only with TCK stopped low, and the gated clock
// is low at those times, so the multiplexer never switches between two high clocks.
module clock_controller (
  input  logic func_clk,
  input  logic rst_n,
  input  logic tck,
  input  logic test_mode,
  input  logic scan_en,
  output logic root_clk
);

  logic scan_seen;
  logic scan_last;
  logic [1:0] pulse_window;
  logic gated_clk;
  logic test_clk;

  // These flops make the test clocks themselves, so they sit on no scan chain. They are cleared by the
  // domain's reset port, not by its synchronizer, which runs on the root that they make.
  sync_cell #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_scan_sync (
    .clk(func_clk),
    .rst_n(rst_n),
    .d(scan_en),
    .q(scan_seen)
  );

  always_ff @(posedge func_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_last <= 1'b0;
    end else begin
      scan_last <= scan_seen;
    end
  end

  // Capture window, two cycles from the fall
  always_ff @(posedge func_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_window <= 2'b00;
    end else if (scan_seen) begin
      pulse_window <= 2'b00;
    end else if (scan_last) begin
      pulse_window <= 2'b11;
    end else begin
      pulse_window <= {pulse_window[0], 1'b0};
    end
  end

  clock_gate u_capture_gate (
    .clk(func_clk),
    .enable(pulse_window[1]),
    .test_enable(1'b0),
    .gated_clk(gated_clk)
  );

  clock_mux u_test_mux (
    .clk0(gated_clk),
    .clk1(tck),
    .select(scan_en),
    .clk_out(test_clk)
  );

  clock_mux u_root_mux (
    .clk0(func_clk),
    .clk1(test_clk),
    .select(test_mode),
    .clk_out(root_clk)
  );

endmodule
