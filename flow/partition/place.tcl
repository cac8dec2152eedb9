# Placement, scan chains by location, and the first timing
set previous pdn
source flow/open_stage.tcl
set_routing_layers -signal Metal2-Metal5

# Global placement
# Cells take about 35% of the room beside the macros. A target density of 0.6 keeps the lane
# logic close to its macros' pins without crowding the routes into the channels.
global_placement -timing_driven -density 0.6

# Scan chains
# Eight chains of equal length, each in its own part of the core: the flops are halved by x,
# then by y, then by x again, each part ordered by nearest neighbour from its scan_in pin
set flops {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*" *] {
  set inst [sta::sta_to_db_inst $cell]
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set parts [list $flops]
foreach axis {1 2 1} {
  set halves {}
  foreach part $parts {
    set sorted [lsort -integer -index $axis $part]
    set middle [expr {[llength $sorted] / 2}]
    lappend halves [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
  }
  set parts $halves
}

# Parts and chains are paired west to east, as their scan_in pins stand along the south edge
set order {}
foreach part $parts {
  set sum 0
  foreach flop $part {
    incr sum [lindex $flop 1]
  }
  lappend order [list [expr {$sum / [llength $part]}] $part]
}
set parts {}
foreach entry [lsort -integer -index 0 $order] {
  lappend parts [lindex $entry 1]
}
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend chains [list $chain [$box xMin] [$box yMin]]
  }
}
set chains [lsort -integer -index 1 $chains]

source flow/scan.tcl

# A chain never ends on a synchronizer's first stage (stage[0] of the sync cell), since its
# output would then reach a port straight from a metastable flop
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach entry $chains part $parts {
  lassign $entry chain x y
  set ordered {}
  foreach flop [nearest_neighbour_order $part $x $y] {
    lappend ordered [lindex $flop 0]
  }
  if {[regexp {\.stage\\?\[0\\?\]} [[lindex $ordered end] getName]]} {
    set ordered [concat [lrange $ordered 0 end-2] [lindex $ordered end] [lindex $ordered end-1]]
  }

  set previous_net [port_net $block "scan_in\[$chain\]"]
  foreach inst $ordered {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set previous_net [[$inst findITerm Q] getNet]
  }

  # The chain's last Q drives scan_out; the RTL's tie on that port goes, with any buffer on it
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out getNet]
  $out disconnect
  $out connect $previous_net
  remove_dead_drivers $old_net
  puts $report "chain $chain: [llength $ordered] flops"
  foreach inst $ordered {
    puts $report "  [$inst getName]"
  }
  puts "scan chain $chain: [llength $ordered] flops"
}
close $report

# Port buffers, electrical repair and setup
# The misses left here are long wires driven by small gates (the dump multiplexer's
# path across to the pins), which buffering cures before the tree is built.
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

detailed_placement
check_placement -verbose

# Reports at the slow corner, with wires estimated from the placement and ideal clocks
estimate_parasitics -placement
report_design_area > $::env(REPORTS_DIR)/place_area.txt
report_worst_slack -max -digits 3 > $::env(REPORTS_DIR)/place_slack.txt
report_tns -max -digits 3 >> $::env(REPORTS_DIR)/place_slack.txt
report_worst_slack -min -digits 3 >> $::env(REPORTS_DIR)/place_slack.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/place_electrical.txt
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3

write_db $::env(RESULTS_DIR)/place.odb
write_def $::env(RESULTS_DIR)/place.def
