# frp_top: implementation side of sign-off
include = "signoff/frp_top.limits.toml"
design = "design.json"

# The top holds about 22,000 cells beside four partition views, and its checks take several times as long as
# the partition's.
patience = 3

[files]
synth = "build/frp_top/synth.v"
def = "build/frp_top/final.def"
gds = "build/frp_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/frp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frp_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/frp_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/frp_top/mbist.sdc"]

# Our own SRAM model, so that the MBIST test can place a stuck cell. Its fault package is listed first
# because the model imports it.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/sram_model.sv"]

[[macro]]
name = "frp_partition"
lef = "build/frp_partition/views/frp_partition.lef"
gds = "build/frp_partition/final.gds"
lib = { slow = "build/frp_partition/views/frp_partition_slow.lib", typical = "build/frp_partition/views/frp_partition_typ.lib", fast = "build/frp_partition/views/frp_partition_fast.lib" }

# In shift the functional ports carry nothing, and the roots run on TCK. They keep their functional budgets.
[[timing.port]]
name = ["sample_*"]
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["result_*"]
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Register port and MBIST handshakes
[[crossing]]
scheme = "synchroniser"
from = ["*request_toggle", "*ack_toggle", "*start_toggle", "*done_toggle"]
stages = 3
reason = "request, acknowledge, start and done toggles, each through four flops without reset in the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["*access_write", "*access_addr", "*access_wdata", "*ack_rdata", "u_tap.u_start_mask.q", "*start_tag", "u_mbist.u_done.q"]
reason = "held until the receiving side has seen the toggle that was sent after them"

[[crossing]]
scheme = "synchroniser"
from = ["*irq", "u_mbist.done_valid", "*g_ready.u_ready.stage[6]"]
reason = "the interrupt level, the MBIST result's valid flag, which changes before the done toggle or at a reset, and the request and start receivers' ready levels reach the other clock through two flops"

# Each toggle receiver sees the sender's reset at once, even with its own clock stopped: the reset clears the
# first of three flops, and the two behind it, which only the receiver's own reset clears, take its fall and
# its release on the receiver's clock.
[[crossing]]
scheme = "reset"
from = ["u_core_reset*", "u_reg_reset*", "u_tap_reset*"]
modes = ["func", "mbist"]
reason = "each domain's synchronized reset clears the first flop of the other domains' receivers at once and reaches their logic only through the two flops behind it"

# Resets and test controls
# Two groups of flops take their raw reset on purpose. The clock controllers' flops (u_core_clock, u_reg_clock)
# reset to 0, and while scan_en is low their next state is 0 as well, so a release near a clock edge leaves
# them where the reset put them. The TAP controller (u_tap) follows IEEE 1149.1, whose trst_n resets it
# asynchronously. The only move at the first tck edge after the release is between Test-Logic-Reset and
# Run-Test/Idle, which differ in one bit, and the shift registers are not read in either state.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
to = ["u_core_clock.*", "u_reg_clock.*"]
modes = ["func", "mbist"]
reason = "the clock controllers' flops hold their reset value after a release while scan_en is low, so the release needs no synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
modes = ["func", "mbist"]
reason = "IEEE 1149.1 TAP reset by trst_n asynchronously; a release next to a tck edge ends in Test-Logic-Reset or Run-Test/Idle, and no shift register is read in either"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n", "trst_n"]
modes = ["func", "mbist"]
reason = "asserted at once and released through a two-flop synchronizer in each reset's own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n", "trst_n"]
modes = ["shift", "capture"]
reason = "in test mode the resets reach the flops straight from their ports, and the tester moves them only with the clocks stopped"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "changed only while TCK is stopped, and held by case analysis in every mode"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_part_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chains, with their lockup latches, are stitched after placement. Each partition's scan_in then comes from its chain's lockup latch instead of the top's scan_in port, and is read only while scan_en is high, so it is held at 0 on both sides"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "sg13g2_dllrq_1 lockup latches where a chain changes clock root or enters a partition"

# Registers that synthesis joins
[[retimed]]
registers = ["u_datapath.u_derotator.*", "u_datapath.u_broadcast.*"]
reason = "synthesis joins registers of the derotator's last stages and of the broadcast that hold equal values from reset on, which the register-by-register comparison cannot pair. The equivalence checker proves the top's routed netlist equal to the RTL as a whole"

# Sign-off's own workload power, held to the block's full-rate power target
[[goal]]
figure = "power_mw"
max = 365
