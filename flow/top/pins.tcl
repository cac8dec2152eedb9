# Signal pins: samples at the west arm, results at the east arm, the rest at the south arm
set previous partitions
source flow/open_stage.tcl

set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]

# Pins alternate between two layers on a step of two tracks, so that pins on one layer stand four tracks
# apart, with 4 um between groups. Each edge's run is centred on the given pin, or on the middle of the run.
proc place_groups {groups edge centre centre_pin track layers} {
  set step [expr {2 * $track}]
  set gap 4.0
  set offsets {}
  set offset 0.0
  set centre_offset -1
  foreach ports $groups {
    set names {}
    foreach port $ports {
      lappend names [get_full_name $port]
    }
    foreach name [lsort -dictionary $names] {
      lappend offsets $name $offset
      if {$name eq $centre_pin} {
        set centre_offset $offset
      }
      set offset [expr {$offset + $step}]
    }
    set offset [expr {$offset + $gap}]
  }
  if {$centre_offset < 0} {
    set centre_offset [expr {($offset - $gap - $step) / 2}]
  }

  set die [[ord::get_db_block] getDieArea]
  set placed 0
  foreach {name offset} $offsets {
    set along [expr {round(($centre + $offset - $centre_offset) / $track) * $track}]
    switch $edge {
      west {set location [list 0 $along]}
      east {set location [list [ord::dbu_to_microns [$die xMax]] $along]}
      south {set location [list $along 0]}
    }
    place_pin -pin_name $name -layer [lindex $layers [expr {$placed % 2}]] -location $location -force_to_die_boundary
    incr placed
  }
  set first [expr {$centre - $centre_offset}]
  puts [format "%s edge: %d pins from %.2f to %.2f um" $edge $placed $first \
    [expr {$first + [lindex $offsets end]}]]
  return $placed
}

# Sample input, in the middle of the west arm's edge
set placed 0
incr placed [place_groups [list \
  [get_ports {sample_valid sample_ready sample_sop}] \
  [get_ports {sample_left[*]}] \
  [get_ports {sample_right[*]}]] west $centre_y "" 0.42 {Metal3 Metal5}]

# Result port, in the middle of the east arm's edge
incr placed [place_groups [list \
  [get_ports {result_valid result_ready result_last}] \
  [get_ports {result_data[*]}]] east $centre_y "" 0.42 {Metal3 Metal5}]

# Register port, clocks and resets, TAP and scan, from west to east along the south arm's edge. core_clk
# sits at the centre line, under the middle of the top region, where its tree starts.
incr placed [place_groups [list \
  [get_ports {reg_req reg_write reg_ack reg_irq}] \
  [get_ports {reg_addr[*]}] \
  [get_ports {reg_wdata[*]}] \
  [get_ports {reg_rdata[*]}] \
  [get_ports {core_clk}] \
  [get_ports {core_rst_n reg_clk reg_rst_n}] \
  [get_ports {tck trst_n tms tdi tdo tdo_en}] \
  [get_ports {test_mode scan_en}] \
  [get_ports {scan_in[*]}] \
  [get_ports {scan_out[*]}]] south $centre_x core_clk 0.48 {Metal2 Metal4}]

# Every signal port needs a place, within its arm
set ports [llength [get_ports *]]
if {$placed != $ports} {
  error "placed $placed of $ports ports"
}
set partition [[ord::get_db] findMaster frp_partition]
set arm_lx [ord::dbu_to_microns [$partition getWidth]]
set arm_ly [ord::dbu_to_microns [$partition getHeight]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [$box xCenter]]
  set y [ord::dbu_to_microns [$box yCenter]]
  if {($x < $arm_lx || $x > $die_width - $arm_lx) && ($y < $arm_ly || $y > $die_height - $arm_ly)} {
    error "pin [$bterm getName] at ($x, $y) lies outside the arms"
  }
}

write_db $::env(RESULTS_DIR)/pins.odb
