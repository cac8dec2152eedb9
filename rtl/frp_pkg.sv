// Mankato-FRP shared sizes, register map and TAP codes
package frp_pkg;

  // Lag lanes per partition (1 to 3); every other size follows from it
  localparam int LANES = 3;

  localparam int GATES = 64;
  localparam int LAGS = 24;
  localparam int LAGS_PER_LANE = LAGS / LANES;
  localparam int MACROS = 6;
  localparam int MACROS_PER_LANE = MACROS / LANES;
  localparam int LAGS_PER_MACRO = LAGS / MACROS;
  localparam int FRAME_CYCLES = LAGS / LANES;
  localparam int PARTITIONS = 4;
  localparam int TOTAL_MACROS = PARTITIONS * MACROS;

  // Sample and operand widths
  localparam int SAMPLE_WIDTH = 16;
  localparam int OPERAND_WIDTH = 17;
  localparam int PRODUCT_WIDTH = 24;
  localparam int PRODUCT_DROP = 9;
  localparam int ACC_WIDTH = 32;
  localparam int WORD_WIDTH = 2 * ACC_WIDTH;
  localparam int ANGLE_WIDTH = 16;

  // Derotator: a pair offered in cycle n leaves in cycle n + DEROTATOR_LATENCY
  localparam int DEROTATOR_LATENCY = 9;

  // Edges from the broadcast register's load to a pair's last accumulator write in a partition:
  // the pin register (1), the frame start in the sequencer and window (1), the lane's lags in sequence
  // (FRAME_CYCLES - 1), the macro request register (1) and E0 to E3 (4). The multipliers run beside
  // the read and add nothing. We keep 2 cycles of margin, and the dump starts only after this.
  localparam int PARTITION_DRAIN_CYCLES = FRAME_CYCLES + 8;

  // Partition dump read: rd_en/rd_addr at a clock edge, rd_data valid this many edges later
  localparam int READ_LATENCY = 4;

  // Partition MBIST compare: a read sampled at the bist_* pins at one edge shows in bist_fail
  // at the edge this many edges later (counted as for READ_LATENCY)
  localparam int BIST_COMPARE_LATENCY = 5;

  // Lag-to-macro table
  //
  // A lane reads lag l at the edge where the write-back of lag l-3 lands, so the two must be in
  // different macros. Back-to-back frames wrap l-3 around the lane's lags, so the rule holds
  // modulo LAGS_PER_LANE. The lags of a lane fall into chains of step 3, and each chain alternates
  // between two macros of the lane (local lags and macro numbers within the lane):
  //
  //   LANES  lags  macros  chains and macros
  //   3      8     0, 1    one chain 0 3 6 1 4 7 2 5 on 0 1 0 1 .., that is macro 0 for even lags
  //   2      12    0 to 2  0 3 6 9 on 0 1 0 1, 1 4 7 10 on 1 2 1 2, 2 5 8 11 on 2 0 2 0
  //   1      24    0 to 5  c c+3 .. c+21 on 2c and 2c+1 in turn
  //
  // Every macro then holds four lags. The rank of a lag is its order among them and forms the
  // low two address bits, under the gate.
  function automatic int lag_macro(int lag);
    int chain_step;
    chain_step = (lag / 3) % 2;
    case (LANES)
      3: lag_macro = lag % 2;
      2: lag_macro = (lag % 3 + chain_step) % 3;
      default: lag_macro = 2 * (lag % 3) + chain_step;
    endcase
  endfunction

  function automatic logic [1:0] lag_rank(int lag);
    lag_rank = 2'd0;
    for (int other = 0; other < lag; other++) begin
      if (lag_macro(other) == lag_macro(lag)) begin
        lag_rank = lag_rank + 2'd1;
      end
    end
  endfunction

  // Register map (word addresses on reg_addr)
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_INTEGRATION = 16'h0003;
  localparam logic [15:0] REG_ESTIMATOR = 16'h0004;
  localparam logic [15:0] REG_THRESHOLD = 16'h0005;
  localparam logic [15:0] REG_FRAME_ERRORS = 16'h0006;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0007;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0008;
  localparam logic [15:0] REG_DUMP_COUNT = 16'h0009;
  localparam logic [15:0] REG_ANGLE_BASE = 16'h0040;

  // TAP
  localparam int IR_WIDTH = 4;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int MBIST_DR_WIDTH = 26;

endpackage
