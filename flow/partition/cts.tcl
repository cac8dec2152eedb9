# Clock tree with the macros clocked ahead of the lane registers, then repair at both corners

# Placed database at the slow and fast corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

source flow/partition/clock_arrivals.tcl
source flow/partition/mouths.tcl
source flow/common.tcl
source flow/spares.tcl

# Nets across the macro column
buffer_at_mouths $block

# Macro and register branches
# The six macro clock gates and the registers each hang on a branch of their own from the port, and each
# branch gets a tree of its own, so that the builder does not balance the macros against the registers.
set macro_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $macro_gates] != 6} {
  error "expected 6 macro clock gates, found [llength $macro_gates]"
}
set gate_pins [get_pins -of_objects $macro_gates -filter "lib_pin_name == CLK"]
set macro_root [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $gate_pins -buffer_name clk_macro_root \
  -net_name clk_macro]
set register_pins {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  if {[get_full_name [get_cells -of_objects $pin]] ne [get_full_name $macro_root]} {
    lappend register_pins $pin
  }
}
puts "clock branches: [llength $gate_pins] macro gates, [llength $register_pins] registers"
set register_root [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $register_pins \
  -buffer_name clk_register_root -net_name clk_register]
detailed_placement

# Trees
# IHP's Liberty allows a fanout of 8, which binds the trees' leaves as well
estimate_parasitics -placement
set register_net [[[sta::sta_to_db_inst $register_root] findITerm X] getNet]
set macro_net [[[sta::sta_to_db_inst [lindex $macro_gates 0]] findITerm CLK] getNet]
clock_tree_synthesis -clk_nets [list [$register_net getName] [$macro_net getName]] -sink_clustering_size 8
set_propagated_clock [all_clocks]
detailed_placement

# Macro clock advance
# The tree's own insertion delay is short of the 0.9 ns that the macros need ahead of the registers, so
# buffers go in front of the register tree's root until the mean register arrival is that far behind the
# macros' clock pins at the slow corner.
set ::clock_tree_built 1
read_mode func cts
estimate_parasitics -placement
set advance_target 0.9
for {set step 0} {$step < 24} {incr step} {
  set advance [expr {[mean [register_arrivals slow]] - [mean [macro_arrivals slow]]}]
  puts [format "macro clock advance %.3f ns after %d delay buffers" $advance $step]
  if {$advance >= $advance_target - 0.03} {
    break
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [get_full_name $register_root]/A] \
    -buffer_name clk_register_delay -net_name clk_register_delay
  estimate_parasitics -placement
}
if {$advance < $advance_target - 0.03} {
  error [format "macro clock advance %.3f ns, short of %.1f ns" $advance $advance_target]
}
detailed_placement

# Setup and hold repair against the budgets of the built tree
# Hold is repaired at both corners with 30 ps in hand, and the cells that it adds are counted apart.
set port_nets [port_nets $block]
set_dont_touch $port_nets
estimate_parasitics -placement
repair_design
repair_timing -setup
set before [cell_names $block]
repair_timing -hold -hold_margin 0.03
set hold_area [new_cell_area $block $before]

# Shift is repaired after the functional mode, because only in test mode does rst_n reach every flop, with a
# 4.4 ns bound, and the scan chains run on TCK. With a 50 ns clock the repair would otherwise size functional
# paths down or take their buffers out, so here it may only add buffers and size cells up.
read_mode shift cts
estimate_parasitics -placement
repair_timing -setup -skip_size_down -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
set before [cell_names $block]
repair_timing -hold -hold_margin 0.03 -skip_size_down
set hold_area [expr {$hold_area + [new_cell_area $block $before]}]

# The BIST ports are timed only in the mbist mode, since func holds A_BIST_MEN low, so their paths get a
# round of their own. The BIST data flop drives the DIN pins of all six macros (384 pins).
# Sign-off's extraction reads these long trees about 0.3 ns worse than the flow's, hence the margin.
read_mode mbist cts
estimate_parasitics -placement
puts [format "mbist before repair: setup %.3f" [sta::worst_slack -max -scene slow]]
repair_timing -setup -setup_margin 0.5 -skip_size_down -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
puts [format "mbist after repair: setup %.3f" [sta::worst_slack -max -scene slow]]
read_mode func cts
unset_dont_touch $port_nets

buffer_at_mouths $block
detailed_placement
check_placement -verbose

# Reports in the functional mode
estimate_parasitics -placement
set cell_area [cell_area $block]
summary_report cts_summary.txt [slack_lines {slow fast}] [clock_summary {slow fast}] \
  [format "hold cells %.0f um2, %.2f%% of %.0f um2 of cells" $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
report_design_area > $::env(REPORTS_DIR)/cts_area.txt
path_reports cts
report_design_area
check_spares $block cts

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
