# Lag partition: variation, port drivers and loads, boundary budgets, reset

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
# into every arc. The load is the first 500 um segment of the top's wire and its repeater.
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.09 [all_outputs]

# Operands, dump read and MBIST
set boundary_inputs [get_ports {in_valid in_gate* in_first in_x* in_y* rd_en rd_addr* bist_en bist_select* bist_men bist_wen bist_ren bist_addr* bist_data bist_compare bist_clear}]
set boundary_outputs [get_ports {rd_data* bist_fail*}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4.0 $boundary_inputs
set_input_delay {*}$outside -min 0.0 $boundary_inputs
set_output_delay {*}$outside -max 4.0 $boundary_outputs
set_output_delay {*}$outside -min 0.0 $boundary_outputs

# Reset
# rst_n is asserted asynchronously and released through the partition's own synchronizer, and in test mode it
# reaches every flop straight from the pin. We bound it to half a core period, leaving the top the other half
# for its run from the core reset synchronizer, and drop removal, which the synchronizer covers.
set_max_delay 3.2 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
