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
  output logic [15:0] phase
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      done <= 1'b0;
      x <= '0;
      y <= '0;
      z <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (load) begin
            state <= ROTATE;
            x <= 35'(signed'(real_part));
            y <= 35'(signed'(imag_part));
          end
        end

        ROTATE: begin
          state <= ITERATE;
          step <= '0;
          if (x < 0) begin
            x <= -x;
            y <= -y;
            z <= 16'h8000;
          end else begin
            z <= '0;
          end
        end

        default: begin
          if (y >= 0) begin
            x <= x + y_shifted;
            y <= y - x_shifted;
            z <= z + arctangent;
          end else begin
            x <= x - y_shifted;
            y <= y + x_shifted;
            z <= z - arctangent;
          end
          step <= step + 4'd1;
          if (step == 4'd15) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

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
