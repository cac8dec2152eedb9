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
  output logic        busy
);

  localparam logic [5:0] LAST_GATE = 6'd63;

  // Settings latched per dump
  logic [3:0]  shift_latched;
  logic [31:0] threshold_latched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_latched <= '0;
      threshold_latched <= '0;
    end else if (start) begin
      shift_latched <= shift;
      threshold_latched <= threshold;
    end
  end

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
      gate <= '0;
      real_part <= '0;
      imag_part <= '0;
    end else begin
      word_loaded <= accept;
      if (accept) begin
        gate <= word_gate;
        real_part <= word_data[31:0];
        imag_part <= word_data[63:32];
      end
    end
  end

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
    .phase(phase)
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_threshold <= 1'b0;
      phase_raw <= '0;
      angle_old <= '0;
      gate_zero <= 1'b0;
      result_gate <= '0;
    end else if (cordic_done) begin
      above_threshold <= (magnitude >= {3'b000, threshold_latched});
      phase_raw <= phase + gate_angle;
      angle_old <= gate_angle;
      gate_zero <= (gate == '0);
      result_gate <= gate;
    end
  end

  // Stage 2: wrapped difference to the reference
  logic signed [15:0] difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
    end else if (stage_valid[0]) begin
      difference <= signed'(phase_raw - reference[15:0]);
    end
  end

  // Stage 3: unwrapped phase
  logic signed [23:0] unwrapped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unwrapped <= '0;
    end else if (stage_valid[1]) begin
      if (gate_zero) begin
        unwrapped <= 24'(signed'(phase_raw));
      end else begin
        unwrapped <= reference + 24'(difference);
      end
    end
  end

  // Stage 4: error against the previous angle
  logic signed [24:0] error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else if (stage_valid[2]) begin
      error <= 25'(unwrapped) - 25'(previous);
    end
  end

  // Stage 5: recursion, state update and table write
  logic signed [24:0] correction;
  logic signed [23:0] filtered;

  assign correction = error >>> shift_latched;
  assign filtered = 24'(25'(previous) + correction);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= '0;
      previous <= '0;
      table_we <= 1'b0;
      table_waddr <= '0;
      table_wdata <= '0;
    end else begin
      table_we <= stage_valid[3];
      if (stage_valid[3]) begin
        table_waddr <= result_gate;
        if (gate_zero && above_threshold) begin
          reference <= unwrapped;
          previous <= unwrapped;
          table_wdata <= phase_raw;
        end else if (gate_zero) begin
          reference <= 24'(signed'(angle_old));
          previous <= 24'(signed'(angle_old));
          table_wdata <= angle_old;
        end else if (above_threshold) begin
          reference <= unwrapped;
          previous <= filtered;
          table_wdata <= filtered[15:0];
        end else begin
          table_wdata <= previous[15:0];
        end
      end
    end
  end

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
