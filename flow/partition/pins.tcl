# Signal pins: south edge, near the east corner, grouped by interface
set previous macros
source flow/open_stage.tcl

set die_ux [ord::dbu_to_microns [$die xMax]]
set die_ly [ord::dbu_to_microns [$die yMin]]

# Groups from the east corner westward: operands and clock from the top's broadcast registers,
# the dump read towards the result sequencer, then MBIST and test towards the south arm
set groups [list \
  [get_ports {in_valid in_first in_gate[*] in_x[*] in_y[*]}] \
  [get_ports {clk rst_n}] \
  [get_ports {rd_en rd_addr[*] rd_data[*]}] \
  [get_ports {bist_*}] \
  [get_ports {test_mode scan_en scan_in[*] scan_out[*]}]]

# Pins alternate between Metal2 and Metal4 on a step of two tracks (0.96 um), so that pins on
# one layer stand four tracks apart; 20 um stay free at the corner and 8 um between groups
set track 0.48
set step [expr {2 * $track}]
set layers {Metal2 Metal4}
set x [expr {$die_ux - 20.0}]
set placed 0
foreach ports $groups {
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  foreach name [lsort -dictionary $names] {
    set x [expr {round($x / $track) * $track}]
    place_pin -pin_name $name -layer [lindex $layers [expr {$placed % 2}]] \
      -location [list $x $die_ly] -force_to_die_boundary
    set x [expr {$x - $step}]
    incr placed
  }
  set x [expr {$x - 8.0}]
}
puts [format "%d pins from x %.2f to %.2f um" $placed [expr {$die_ux - 20.0}] [expr {$x + 8.0 + $step}]]

# Every signal port needs a place
set ports [llength [get_ports *]]
if {$placed != $ports} {
  error "placed $placed of $ports ports"
}

write_db $::env(RESULTS_DIR)/pins.odb
