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

# Reset run to the partitions in test mode
# Each partition takes 4.4 ns of the resets' 6.45 ns from its rst_n pin to its flops in test mode, so the
# top's run from core_rst_n to those pins gets the 2.05 ns left. The partitions' views, written in the
# functional mode, don't show that run, and only flat timing saw it miss.
set_max_delay 2.05 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_part_*/rst_n]
