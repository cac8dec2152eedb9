# Lag partition, scan shift

# TCK on the clock root
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 1.5 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# scan_en and test_mode change only while the clocks are stopped, so each mode holds them at its own values.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/frp_partition/common.sdc

# Reset in test mode
# Here rst_n reaches all 2,600 flops straight from the pin through a buffer tree, not just the synchronizer.
# The top's own bound on core_rst_n is one core period to every flop of the die, and its run to this pin
# takes about 2 ns, so the partition gets 4.4 ns for the tree.
set_max_delay 4.4 -ignore_clock_latency -from [get_ports rst_n]

# Scan chains
# scan_in comes from the top's lockup latch, which passes data at the falling edge of TCK, so it arrives after
# half a period plus the latch and the wire. scan_out leaves for the top's scan_out pins, whose own budget is
# 45% of TCK.
set_input_delay {*}$outside -max 27.5 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 25.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
