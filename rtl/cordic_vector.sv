// Iterative vectoring CORDIC: magnitude and phase of one complex word
//
// A loaded word is first turned by 180 degrees if its real part is negative, and then 16 micro-rotations,
// one per cycle, drive the imaginary part towards zero while z collects the angle in units of 2^-16 turns.
// The magnitude carries the CORDIC gain of about 1.647, which is why x and y are 35 bits wide. The result
// holds from the done pulse until the next load.
module cordic_vector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [31:0] real_part,
  input  logic [31:0] imag_part,
  output logic        busy,
  output logic        done,
  output logic [34:0] magnitude,
  output logic [15:0] phase,
  input  logic        scan_en
);

  typedef enum logic [1:0] {
    IDLE,
    ROTATE,
    ITERATE
  } state_t;

  state_t             state;
  logic signed [34:0] x;
  logic signed [34:0] y;
  logic        [15:0] z;
  logic        [3:0]  step;

  // Arctangent of 2^-step in 2^-16 turns
  logic [15:0] arctangent;

  always_comb begin
    case (step)
      4'd0: arctangent = 16'd8192;
      4'd1: arctangent = 16'd4836;
      4'd2: arctangent = 16'd2555;
      4'd3: arctangent = 16'd1297;
      4'd4: arctangent = 16'd651;
      4'd5: arctangent = 16'd326;
      4'd6: arctangent = 16'd163;
      4'd7: arctangent = 16'd81;
      4'd8: arctangent = 16'd41;
      4'd9: arctangent = 16'd20;
      4'd10: arctangent = 16'd10;
      4'd11: arctangent = 16'd5;
      4'd12: arctangent = 16'd3;
      4'd13: arctangent = 16'd1;
      4'd14: arctangent = 16'd1;
      default: arctangent = 16'd0;
    endcase
  end

  // Micro-rotation
  logic signed [34:0] x_shifted;
  logic signed [34:0] y_shifted;

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (load) begin
            state <= ROTATE;
          end
        end

        ROTATE: begin
          state <= ITERATE;
        end

        default: begin
          if (step == 4'd15) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Vector and angle
  logic               vector_load;
  logic signed [34:0] x_next;
  logic signed [34:0] y_next;
  logic        [15:0] z_next;
  logic        [3:0]  step_next;

  // x and y load a new word, turn by 180 degrees for a negative real part, and then rotate
  always_comb begin
    case (state)
      IDLE: begin
        vector_load = load;
        x_next = 35'(signed'(real_part));
        y_next = 35'(signed'(imag_part));
      end

      ROTATE: begin
        vector_load = x < 0;
        x_next = -x;
        y_next = -y;
      end

      default: begin
        vector_load = 1'b1;
        if (y >= 0) begin
          x_next = x + y_shifted;
          y_next = y - x_shifted;
        end else begin
          x_next = x - y_shifted;
          y_next = y + x_shifted;
        end
      end
    endcase
  end

  // z and the step count load in every cycle of a run
  always_comb begin
    if (state == ROTATE) begin
      z_next = (x < 0) ? 16'h8000 : 16'h0000;
      step_next = '0;
    end else begin
      z_next = (y >= 0) ? z + arctangent : z - arctangent;
      step_next = step + 4'd1;
    end
  end

  gated_register #(
    .WIDTH(2 * 35)
  ) u_vector (
    .clk(clk),
    .reset_n(rst_n),
    .enable(vector_load),
    .test_enable(scan_en),
    .d({x_next, y_next}),
    .q({x, y})
  );

  gated_register #(
    .WIDTH(16 + 4)
  ) u_phase (
    .clk(clk),
    .reset_n(rst_n),
    .enable(busy),
    .test_enable(scan_en),
    .d({z_next, step_next}),
    .q({z, step})
  );

  assign busy = (state != IDLE);
  assign magnitude = x;
  assign phase = z;

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      load_when_idle: assert (!load || (state == IDLE));
    end
  end

endmodule
