# Global and detailed routing, antenna repair and filler cells

# Clock tree database at the slow and fast corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source flow/partition/mouths.tcl
source flow/common.tcl
source flow/spares.tcl

# Global routing
# The tracks are those of the floorplan. Metal2 is kept the emptiest, since crowding it slows detailed
# routing most, and the upper layers take the long wires. With the spare clusters in place, 0.65 on Metal2
# and 0.5 on Metal3 left single edges one track over, at places that moved with every placement, so each
# layer keeps about one track more per gcell. Revision 4's enables and gated dump output left single
# Metal2 edges a track over again in the first route, beside the channels' corners, where half of a gcell lies
# over a macro, so Metal2 keeps 0.55. Detailed routing still takes seconds at that reserve.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# The router writes its congestion report only when it has markers, so an old one is removed first
file delete -force $::env(REPORTS_DIR)/route_congestion.rpt
global_route -congestion_report_file $::env(REPORTS_DIR)/route_congestion.rpt -verbose

# Slew and load repair on the global routes
# Long wires to weak gates pass their slew limit only once the routes are known. A net that crosses a macro
# on Metal5 can read 30% more slew in sign-off's extraction than here, so the limits are kept with a margin.
# Functional setup and hold are left as they are: on global routes setup reads about 0.9 ns worse than after
# extraction, and fast-corner hold 0.25 ns.
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "global route %s: setup %.3f tns %.3f hold %.3f" $corner [sta::worst_slack -max -scene $corner] \
    [sta::total_negative_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
set port_nets [port_nets $block]
set_dont_touch $port_nets
repair_design -slew_margin 40 -cap_margin 20

# That repair can lengthen the test-mode reset tree, which shift and capture bound to 4.4 ns from rst_n to
# every flop, so the shift constraints are mended here too, by adding cells and sizing up alone. The reset
# tree reads up to 0.45 ns better on global routes than extracted, hence the margin.
read_mode shift route
estimate_parasitics -global_routing
repair_timing -setup -skip_size_down -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -setup_margin 0.5
read_mode func route
unset_dont_touch $port_nets
buffer_at_mouths $block
detailed_placement

# These repairs are routed with the whole design again, not incrementally: an incremental route reroutes
# the changed nets and their neighbours in three passes only, and it left single edges a track over at the
# channels' corners beside the column's end, where half of each gcell lies over a macro.
file delete -force $::env(REPORTS_DIR)/route_congestion.rpt
global_route -congestion_report_file $::env(REPORTS_DIR)/route_congestion.rpt -verbose

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose

# Fill before detailed routing, without decap cells, whose Metal1 breaks the kit's rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Detailed routing
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
  -verbose 1

# Repair on the extracted wires
# Once routed, the register tree's spread grows from about 50 ps to 150 ps, most of it at the lane registers
# in the channels between the macros, whose clock wires cross the macros on Metal5. One round of repair on
# the extracted wires, routed incrementally, mends the paths that this costs. Sign-off's own extraction reads
# these paths about 0.25 ns worse, hence the setup margin.
# Sign-off takes the slow corner's capacitance 12% above this extraction, and some nets up to 18%, so
# slew and load are repaired here once more with 20% in hand. Repair on global routes alone left two
# buffers over the 300 fF limit.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
remove_fillers
set_dont_touch $port_nets
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.35
repair_timing -hold -hold_margin 0.03
unset_dont_touch $port_nets

# Unloaded buffers
# One buffer that placement's repair added lost every load to later repairs. It goes here, inside the
# incremental routing of the repair, so that its input net is routed again without a stub to the pin.
remove_unloaded_buffers $block
buffer_at_mouths $block
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
  -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/route_antennas.rpt

# Decap cells to fill
decaps_to_fill $block

# Metal fill
source flow/fill.tcl
metal_fill $block {Metal1 Metal2 Metal3 Metal4 Metal5}

# Reports from extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
report_design_area > $::env(REPORTS_DIR)/route_area.txt
summary_report route_slack.txt [slack_lines {slow fast}]
path_reports route

source flow/partition/clock_arrivals.tcl
source flow/clock_gates.tcl
summary_report route_clock.txt [clock_summary {slow fast} [macro_pin_registers $block]]
report_design_area
check_spares $block route

write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/final.def
