# frp_top, MBIST at speed
# The memories sit in the partitions, whose views time their BIST ports, so the top is timed as in func.

source constraints/frp_top/clocks.sdc

# Test controls
# scan_en and test_mode change only while TCK is stopped, so each mode holds them at its own values.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/frp_top/common.sdc
source constraints/frp_top/crossings.sdc
