# Accumulator macros: a column on the west edge, one pair for each lag lane
set previous floorplan
source flow/open_stage.tcl

set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# Sorted by name, the macros come lane by lane, and within a lane in macro order (A, then B)
set macros {}
foreach cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *] {
  lappend macros [get_full_name $cell]
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 6} {
  error "expected 6 accumulator macros, found [llength $macros]"
}
set macro_height 118.78
set channel 80.0

# Pairs from south to north. In each pair, B (MX) lies below with its pins facing up, and A (R0)
# above it with its pins facing down, so both face the channel that holds the lane's registers.
# The two gaps between pairs share what the column leaves of the core's height.
set pairs [expr {[llength $macros] / 2}]
set pair_height [expr {2 * $macro_height + $channel}]
set gap [expr {($core_uy - $core_ly - $pairs * $pair_height) / ($pairs - 1)}]
set grid 0.005
proc on_grid {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set macro_a [lindex $macros [expr {2 * $pair}]]
  set macro_b [lindex $macros [expr {2 * $pair + 1}]]
  set y_b [on_grid [expr {$core_ly + $pair * ($pair_height + $gap)}] $grid]
  set y_a [on_grid [expr {$y_b + $macro_height + $channel}] $grid]
  place_macro -macro_name $macro_b -location [list $core_lx $y_b] -orientation MX -exact
  place_macro -macro_name $macro_a -location [list $core_lx $y_a] -orientation R0 -exact
  puts [format "pair %d: %s MX at y %.3f, %s R0 at y %.3f" $pair $macro_b $y_b $macro_a $y_a]
}
foreach name $macros {
  [$block findInst $name] setPlacementStatus FIRM
}

# No rows under the macros, and none closer than the halo: 2 um at the pin edges leaves the
# router room to reach the pins, and the ends of the column get the same
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo

write_db $::env(RESULTS_DIR)/macros.odb
