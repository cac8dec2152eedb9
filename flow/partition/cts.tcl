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
source flow/clock_gates.tcl

# Nets across the macro column
buffer_at_mouths $block

# Macro and register branches
# The six macro clock gates and the registers each hang on a branch of their own from the port, and each
# branch gets a tree of its own, so that the builder does not balance the macros against the registers. The
# macro gates are found by instance, because the RTL's other gates are the same cell: those stay on the
# register branch with the registers, the sum registers at the macros' DIN pins among them.
set macro_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[\d+\\?\]\.u_lane\.g_macro\\?\[\d+\\?\]\.u_clock_gate\.u_cell$} [$inst getName]]} {
    lappend macro_gates $inst
  }
}
if {[llength $macro_gates] != 6} {
  error "expected 6 macro clock gates, found [llength $macro_gates]"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set driver [driver_iterm [[$inst findITerm A_CLK] getNet]]
    if {$driver eq "NULL" || [$driver getInst] ni $macro_gates} {
      error "macro [$inst getName] is not clocked by a macro clock gate"
    }
  }
}
set macro_gate_names [lmap inst $macro_gates {$inst getName}]
set gate_pins [lmap inst $macro_gates {sta::db_to_sta_pin [$inst findITerm CLK]}]
set macro_root [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $gate_pins -buffer_name clk_macro_root \
  -net_name clk_macro]
set register_pins {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  if {[get_full_name [get_cells -of_objects $pin]] ne [get_full_name $macro_root]} {
    lappend register_pins $pin
  }
}
# No gated net of the partition has over eight loads, since the RTL gives each gate at most eight flops
set listed_gates {}
set gated [gated_nets $block $macro_gate_names $listed_gates]
puts "clock branches: [llength $gate_pins] macro gates, [llength $register_pins] registers and clock gates"
puts "clock gates: [gated_net_summary $gated]"
set register_root [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $register_pins \
  -buffer_name clk_register_root -net_name clk_register]
detailed_placement

# Gated net buffers
# A gate's flops are bits of one datapath register and lie along it, up to 500 um apart, and the kit's one
# test-enabled gate (slgcp_1) drove them with up to 0.78 ns of slew at the slow corner, against sign-off's
# 150 ps at the typical one. Each such net gets one buffer at its flops' centre, which the register tree
# balances, and once the tree stands it is sized to keep 0.18 ns at the slow corner on global routes. The
# routed slews at the typical corner are about 0.65 times those at the slow one, which leaves room for
# sign-off's extraction. Given these nets instead, the tree builder put a pair of 16-fold inverters behind
# every gate.
set gated_buffers [buffer_gated_nets $gated sg13g2_buf_2 0.18]

# Trees
# IHP's Liberty allows a fanout of 8, which binds the trees' leaves as well. The register tree takes the
# RTL's gates as sinks and balances the registers behind them, and the gated net buffers, against those on
# the tree itself. Listed gated nets get their trees first, in a call of their own: built in one call with
# the register tree, they were left out of its balance.
estimate_parasitics -placement
set register_net [[[sta::sta_to_db_inst $register_root] findITerm X] getNet]
set macro_net [[[lindex $macro_gates 0] findITerm CLK] getNet]
if {[llength [listed_nets $gated]] > 0} {
  clock_tree_synthesis -clk_nets [listed_nets $gated] -sink_clustering_size 8
}
clock_tree_synthesis -clk_nets [list [$register_net getName] [$macro_net getName]] -sink_clustering_size 8
set_propagated_clock [all_clocks]
detailed_placement
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set gated_sizes [size_gated_buffers $gated_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 0.18]
estimate_parasitics -placement

# Macro clock advance
# The tree's own insertion delay is short of the 0.9 ns that the macros need ahead of the registers that
# drive their address, enable and data pins, so buffers go in front of the register tree's root until the
# mean of those registers' arrivals is that far behind their macros' clock pins at the slow corner.
set ::clock_tree_built 1
read_mode func cts
estimate_parasitics -placement
set macro_registers [macro_pin_registers $block]
set advance_target 0.9
for {set step 0} {$step < 24} {incr step} {
  set advance [lindex [macro_advances $macro_registers slow] 0]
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
repair_timing -setup -skip_size_down -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
puts [format "mbist after first repair: setup %.3f" [sta::worst_slack -max -scene slow]]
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
summary_report cts_summary.txt [slack_lines {slow fast}] "clock gates: [gated_net_summary $gated]" $gated_sizes \
  [clock_summary {slow fast} [macro_pin_registers $block]] \
  [format "hold cells %.0f um2, %.2f%% of %.0f um2 of cells" $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
report_design_area > $::env(REPORTS_DIR)/cts_area.txt
path_reports cts
report_design_area
check_spares $block cts

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
