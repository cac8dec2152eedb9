# Lag partition: implementation side of sign-off
include = "signoff/frp_partition.limits.toml"
design = "designs/frp_partition.json"

[files]
synth = "build/frp_partition/synth.v"
def = "build/frp_partition/final.def"
gds = "build/frp_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/frp_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frp_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/frp_partition/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/frp_partition/mbist.sdc"]

# Our own SRAM model, so that the MBIST test can place a stuck cell. Its fault package is listed first
# because the model imports it.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/sram_model.sv"]

# The partition alone, with noise on its operand pins between frames and reads driven as its reset is released.
# It stays an extra bench, which counts for coverage and mutants but not at a release, because sign-off takes
# one bench top for each level. The partition's own bench is the top-level testbench, which also gives its
# gate-level runs and its power, and this bench alone catches 25 of 30 and 15 of 20 mutants.
[[extra_bench]]
top = "partition_tb"
files = ["tb/frp_tb_pkg.sv", "tests/partition/partition_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Boundary budgets, derived from the top in the timing budgets document. Every port is registered at its pin
# on both sides, and the top's side carries the 1.5 mm run from the centre of the die.
[[timing.port]]
name = ["in_*", "rd_*", "bist_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan chains in shift: scan_in comes from the top's lockup latch after the falling edge of TCK, and scan_out
# goes to the top's scan_out pins, which keep 45% of TCK outside.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 27.5]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The top's repeater drives every input, and every output sees the first 500 um of the top's wire.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 90.0

# Resets and test controls
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asserted at once and released through the partition's own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode rst_n reaches every flop straight from the pin, and the tester moves it only with the clocks stopped"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "changed only while TCK is stopped, and held by case analysis in every mode"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chains are stitched after placement"

# Sign-off's own workload power, held to the block's full-rate power target
[[goal]]
figure = "power_mw"
max = 86
