# frp_top: variation, port drivers and loads, port budgets, resets

# Port budget helper
# The flow sets ::clock_tree_built to 1 (or CLOCK_TREE_BUILT=1 in the environment) and reads the SDC again once
# the tree is built, so that every budget counts from the mean clock arrival at the registers.
if {![info exists ::clock_tree_built] && [info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}
source /opt/signoff/sdc.tcl

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
# Timing views are written with ::port_drivers set to 0, because a view counts the clock port's driving cell
# into every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# Sample input, west
set core_outside [at_mean_arrival core_clk]
set sample_inputs [get_ports {sample_valid sample_sop sample_left* sample_right*}]
set_input_delay {*}$core_outside -max 4.2 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 4.2 [get_ports sample_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports sample_ready]

# Result port, east
set result_outputs [get_ports {result_valid result_data* result_last}]
set_input_delay {*}$core_outside -max 2.9 [get_ports result_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports result_ready]
set_output_delay {*}$core_outside -max 2.9 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# Register port, south
set reg_outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata* reg_irq}]
set_input_delay {*}$reg_outside -max 8.0 $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max 8.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# TAP, south, 45% of TCK
# tdo and tdo_en launch on the falling edge, so their 22.5 ns counts to the next rising edge and leaves them
# 2.5 ns, of which 1.5 ns is uncertainty.
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 22.5 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 22.5 [get_ports {tdo tdo_en}]
set_output_delay {*}$tap_outside -min 0.0 [get_ports {tdo tdo_en}]

# Resets
# Each reset is asserted asynchronously and released through a synchronizer in its own clock, and in test mode
# it reaches the flops straight from its port. We bound each to one core period, the shortest of the three
# clocks, and drop removal, which the synchronizer or the tester's stopped clocks cover.
# Each port also gets an input delay of nothing on its own clock, because in test mode a reset reaches flops of
# other clocks straight from its port, and a bound from an input without a delay leaves those unconstrained.
# The delay counts from the clock's source, not from the registers' mean arrival, since a reference pin's
# latency would stay in the path under -ignore_clock_latency.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]
set_input_delay -clock tck 0.0 [get_ports trst_n]
set_max_delay 6.45 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n trst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n trst_n}]
