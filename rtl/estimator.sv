// Faraday angle update from the LR lag-0 words of a dump
//
// Each LR lag-0 word goes through the vectoring CORDIC, and its phase plus the gate's old table angle is
// unwrapped against the reference of the gate below. The new angle then follows a first-order recursion
// with gain 2^-shift, and a gate whose magnitude is below the threshold keeps the angle of the gate below.
// The post-processing is a five-stage pipeline behind the CORDIC, and it writes the gate's new angle to
// the table long before the next gate's word can arrive (24 cycles later at the earliest).
module estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        estimate,
  input  logic [3:0]  shift,
  input  logic [31:0] threshold,
  input  logic        word_valid,
  input  logic [5:0]  word_gate,
  input  logic [63:0] word_data,
  output logic [5:0]  table_read_addr,
  input  logic [15:0] table_read_data,
  output logic        table_we,
  output logic [5:0]  table_waddr,
  output logic [15:0] table_wdata,
  output logic        busy,
  input  logic        scan_en
);

  localparam logic [5:0] LAST_GATE = 6'd63;

  // Settings latched per dump
  logic [3:0]  shift_latched;
  logic [31:0] threshold_latched;

  gated_register #(
    .WIDTH(4 + 32)
  ) u_settings (
    .clk(clk),
    .reset_n(rst_n),
    .enable(start),
    .test_enable(scan_en),
    .d({shift, threshold}),
    .q({shift_latched, threshold_latched})
  );

  // Word intake
  logic        accept;
  logic        cordic_busy;
  logic        cordic_done;
  logic [34:0] magnitude;
  logic [15:0] phase;
  logic [5:0]  gate;
  logic [31:0] real_part;
  logic [31:0] imag_part;
  logic        word_loaded;

  assign accept = busy && word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_loaded <= 1'b0;
    end else begin
      word_loaded <= accept;
    end
  end

  gated_register #(
    .WIDTH(6 + 64)
  ) u_word (
    .clk(clk),
    .reset_n(rst_n),
    .enable(accept),
    .test_enable(scan_en),
    .d({word_gate, word_data[63:32], word_data[31:0]}),
    .q({gate, imag_part, real_part})
  );

  assign table_read_addr = gate;

  // The table read gets a cycle of its own, since the gate is held for the whole CORDIC run
  logic [15:0] gate_angle;

  always_ff @(posedge clk) begin
    gate_angle <= table_read_data;
  end

  cordic_vector u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .load(word_loaded),
    .real_part(real_part),
    .imag_part(imag_part),
    .busy(cordic_busy),
    .done(cordic_done),
    .magnitude(magnitude),
    .phase(phase),
    .scan_en(scan_en)
  );

  // Stage valid chain
  logic [3:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], cordic_done};
    end
  end

  // Loop state across gates
  logic signed [23:0] reference;
  logic signed [23:0] previous;

  // Stage 1: strength and raw phase
  logic        above_threshold;
  logic [15:0] phase_raw;
  logic [15:0] angle_old;
  logic        gate_zero;
  logic [5:0]  result_gate;

  gated_register #(
    .WIDTH(1 + 16 + 16 + 1 + 6)
  ) u_stage_one (
    .clk(clk),
    .reset_n(rst_n),
    .enable(cordic_done),
    .test_enable(scan_en),
    .d({magnitude >= {3'b000, threshold_latched}, phase + gate_angle, gate_angle, gate == '0, gate}),
    .q({above_threshold, phase_raw, angle_old, gate_zero, result_gate})
  );

  // Stage 2: wrapped difference to the reference
  logic signed [15:0] difference;

  gated_register #(
    .WIDTH(16)
  ) u_stage_two (
    .clk(clk),
    .reset_n(rst_n),
    .enable(stage_valid[0]),
    .test_enable(scan_en),
    .d(phase_raw - reference[15:0]),
    .q(difference)
  );

  // Stage 3: unwrapped phase
  logic signed [23:0] unwrapped;

  gated_register #(
    .WIDTH(24)
  ) u_stage_three (
    .clk(clk),
    .reset_n(rst_n),
    .enable(stage_valid[1]),
    .test_enable(scan_en),
    .d(gate_zero ? 24'(signed'(phase_raw)) : reference + 24'(difference)),
    .q(unwrapped)
  );

  // Stage 4: error against the previous angle
  logic signed [24:0] error;

  gated_register #(
    .WIDTH(25)
  ) u_stage_four (
    .clk(clk),
    .reset_n(rst_n),
    .enable(stage_valid[2]),
    .test_enable(scan_en),
    .d(25'(unwrapped) - 25'(previous)),
    .q(error)
  );

  // Stage 5: recursion, state update and table write
  logic signed [24:0] correction;
  logic signed [23:0] filtered;

  assign correction = error >>> shift_latched;
  assign filtered = 24'(25'(previous) + correction);

  logic               loop_update;
  logic signed [23:0] reference_next;
  logic signed [23:0] previous_next;
  logic [15:0]        angle_next;

  assign loop_update = stage_valid[3] && (gate_zero || above_threshold);

  // Gate 0 below the threshold starts the loop from its old angle
  assign reference_next = above_threshold ? unwrapped : 24'(signed'(angle_old));

  always_comb begin
    if (!above_threshold) begin
      previous_next = 24'(signed'(angle_old));
    end else if (gate_zero) begin
      previous_next = unwrapped;
    end else begin
      previous_next = filtered;
    end
  end

  always_comb begin
    if (gate_zero && above_threshold) begin
      angle_next = phase_raw;
    end else if (gate_zero) begin
      angle_next = angle_old;
    end else if (above_threshold) begin
      angle_next = filtered[15:0];
    end else begin
      angle_next = previous[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_we <= 1'b0;
    end else begin
      table_we <= stage_valid[3];
    end
  end

  // A later gate below the threshold keeps the loop state and writes the previous angle
  gated_register #(
    .WIDTH(24 + 24)
  ) u_loop (
    .clk(clk),
    .reset_n(rst_n),
    .enable(loop_update),
    .test_enable(scan_en),
    .d({reference_next, previous_next}),
    .q({reference, previous})
  );

  gated_register #(
    .WIDTH(6 + 16)
  ) u_table_write (
    .clk(clk),
    .reset_n(rst_n),
    .enable(stage_valid[3]),
    .test_enable(scan_en),
    .d({result_gate, angle_next}),
    .q({table_waddr, table_wdata})
  );

  // Busy until the last gate's write has been taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= estimate;
    end else if (table_we && (table_waddr == LAST_GATE)) begin
      busy <= 1'b0;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      word_when_ready: assert (!accept || (!cordic_busy && !word_loaded));
      start_when_idle: assert (!start || !busy);
    end
  end

endmodule
