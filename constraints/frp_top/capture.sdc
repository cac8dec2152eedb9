# frp_top, at-speed scan capture
# Each clock controller passes two functional pulses through its capture gate, so the roots carry core_clk and
# reg_clk as in func.

source constraints/frp_top/clocks.sdc

# Test controls
# scan_en and test_mode change only while TCK is stopped, so each mode holds them at its own values.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/frp_top/common.sdc
source constraints/frp_top/crossings.sdc
