# frp_top, functional mode

source constraints/frp_top/clocks.sdc

# Test controls
# scan_en and test_mode change only while TCK is stopped, so each mode holds them at its own values.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/frp_top/common.sdc
source constraints/frp_top/crossings.sdc
