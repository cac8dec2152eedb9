// Sample input: pin registers, a two-pair buffer, the ready flag and the frame counter
//
// Every sample pin goes straight into a flop, and sample_ready comes straight from one. A pair taken at
// an edge is therefore seen one cycle later, and ready reacts one cycle later still, so ready is raised
// only when the buffer holds room for every pair that can still arrive. The head pair may leave only at
// the last cycle of a frame, which paces the datapath to one pair per FRAME_CYCLES.
module input_stage
  import frp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       sample_valid,
  input  logic                       sample_sop,
  input  logic [2*SAMPLE_WIDTH-1:0]  sample_left,
  input  logic [2*SAMPLE_WIDTH-1:0]  sample_right,
  output logic                       sample_ready,
  input  logic                       accept,
  input  logic                       flush,
  input  logic                       pop,
  input  logic                       last_pulse_open,
  input  logic [6:0]                 pairs_left,
  output logic                       slot,
  output logic [4:0]                 frame_phase,
  output logic                       head_valid,
  output logic                       head_sop,
  output logic [2*SAMPLE_WIDTH-1:0]  head_left,
  output logic [2*SAMPLE_WIDTH-1:0]  head_right,
  output logic                       empty,
  input  logic                       scan_en
);

  localparam int DEPTH = 2;

  // Pin registers
  logic                      pin_valid;
  logic                      pin_sop;
  logic [2*SAMPLE_WIDTH-1:0] pin_left;
  logic [2*SAMPLE_WIDTH-1:0] pin_right;
  logic                      ready_seen;
  logic                      pin_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      pin_valid <= sample_valid;
      ready_seen <= sample_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_sop <= sample_sop;
    pin_left <= sample_left;
    pin_right <= sample_right;
  end

  assign pin_taken = pin_valid && ready_seen;

  // Pair buffer
  logic                      buffer_sop [DEPTH];
  logic [2*SAMPLE_WIDTH-1:0] buffer_left [DEPTH];
  logic [2*SAMPLE_WIDTH-1:0] buffer_right [DEPTH];
  logic                      write_pointer;
  logic                      read_pointer;
  logic [1:0]                count;
  logic                      push;

  assign push = pin_taken && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
    end else if (flush) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_buffer
    gated_register #(
      .WIDTH(1 + 4 * SAMPLE_WIDTH)
    ) u_entry (
      .clk(clk),
      .reset_n(1'b1),
      .enable(push && write_pointer == 1'(entry)),
      .test_enable(scan_en),
      .d({pin_sop, pin_left, pin_right}),
      .q({buffer_sop[entry], buffer_left[entry], buffer_right[entry]})
    );
  end

  assign head_valid = count != 2'd0;
  assign head_sop = buffer_sop[read_pointer];
  assign head_left = buffer_left[read_pointer];
  assign head_right = buffer_right[read_pointer];
  assign empty = !head_valid && !pin_taken;

  // Ready
  // A pair can still land from the pin register and from an edge at which ready is high now,
  // so ready rises only if the buffer has room for both and one more.
  logic [2:0] committed;
  logic       sop_held;
  logic       pulse_wants;
  logic       ready_next;

  assign committed = 3'(count) - 3'(pop) + 3'(pin_taken) + 3'(sample_ready);

  // In the last pulse of an integration ready also rises only for a pair that the pulse still needs. A taken
  // pair's start-of-pulse flag is seen a cycle late, so ready stays low in the cycle after it could have
  // taken one, and a held flagged pair ends the pulse early, so nothing more is wanted.
  assign sop_held = (pin_taken && pin_sop) || (count != 2'd0 && buffer_sop[read_pointer]) ||
                    (count == 2'd2 && buffer_sop[!read_pointer]);
  assign pulse_wants = !last_pulse_open || (!sample_ready && !sop_held && 7'(committed) < pairs_left);

  assign ready_next = accept && !flush && committed < 3'(DEPTH) && pulse_wants;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_ready <= 1'b0;
    end else begin
      sample_ready <= ready_next;
    end
  end

  // Frame counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_phase <= '0;
    end else if (frame_phase == 5'(FRAME_CYCLES - 1)) begin
      frame_phase <= '0;
    end else begin
      frame_phase <= frame_phase + 5'd1;
    end
  end

  assign slot = frame_phase == 5'(FRAME_CYCLES - 1);

  // Buffer checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      no_overflow: assert (!push || pop || count < 2'(DEPTH));
      pop_with_pair: assert (!pop || head_valid);
    end
  end

endmodule
