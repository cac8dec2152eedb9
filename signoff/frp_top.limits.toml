# Mankato-FRP top level: derotation, estimator, sequencer, register port,
# TAP and MBIST controller, with four hardened lag partitions.
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 22,000 cells. Synthesis settings alone move the count by
# half, so the ceiling is twice the estimate. The size check allows 1.5 times
# this figure, so it is set to two thirds of that ceiling.
cells = 29300

[limits]
# 2% per rail at 1.25 times the heaviest workload is 1.6% at the workload's
# own power: 1.0% from the supply taps to every cell and partition pin,
# 0.6% inside each partition.
ir_drop_pct = 1.0

[decks]
# The block is handed off filled. The kit's density rules take each layer
# over the whole die, so they are judged here, on the merged GDS.
density = true

[power]
# IR drop and power at sustained correlation: the workload run prints the
# window in which every lane accumulates, without the dump.
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Clocks. Every uncertainty is 3% of its period for setup and 50 ps for hold.
# In scan shift every root is muxed to TCK.
[[timing.clock]]
name = ["core_clk", "reg_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.194]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["tck"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Sample input, west edge: 4.2 ns (65% of the core period) outside, both ways.
[[timing.port]]
name = ["sample_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# Result port to the packet framer, east edge.
[[timing.port]]
name = ["result_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# Register port, south edge, on reg_clk.
[[timing.port]]
name = ["reg_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# TAP, south edge, on TCK in every mode.
[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Scan-in/out pairs and scan enable, south edge, in shift.
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Drive and load of every port, clocks included.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput and dump, from the workload run; MBIST of all 24 macros.
[[goal]]
figure = "bench_pair_cycles"
max = 8.0

[[goal]]
figure = "bench_dump_cycles"
max = 6200

[[goal]]
figure = "bench_mbist_cycles"
max = 49999

# Outline at RTL freeze: four partitions at 62% utilization around the top's cross, in a
# rectangle of 1.3:1. With the frozen horizontal arm the die's height is two partitions and
# the arm, and its width 1.3 times that.
[[goal]]
figure = "die_area_um2"
max = 7320000
