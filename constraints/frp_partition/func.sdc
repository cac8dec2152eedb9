# Lag partition, functional mode

# Core clock
create_clock -name clk -period 6.45 [get_ports clk]
set_clock_uncertainty -setup 0.194 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# scan_en and test_mode change only while the clocks are stopped, so each mode holds them at its own values.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Memories
# The MBIST engine is idle in functional operation, so every macro has its BIST port disabled and without
# requests. Holding A_BIST_MEN low drops the BIST port's checks, which the mbist mode times instead.
set memories [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"]
set_case_analysis 0 [get_pins -of_objects $memories -filter "lib_pin_name == A_BIST_EN"]
set_case_analysis 0 [get_pins -of_objects $memories -filter "lib_pin_name == A_BIST_MEN"]

source constraints/frp_partition/common.sdc

# Scan ports outside shift
set_input_delay {*}$outside -max 4.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
