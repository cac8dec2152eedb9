# Power grid: Metal1 rails and TopMetal1 straps in the cross, TopMetal2 rows along the north and south
# edges over the partitions' supply pins, and six taps a rail
set previous scan_swap
source flow/open_stage.tcl
source flow/common.tcl

set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top region
# The vertical arm's TopMetal1 straps take the cross's current to the north and south rows, so the drop
# at the horizontal arm's far ends goes with their total width. The horizontal arm needs TopMetal1 only
# to join its rails to its TopMetal2 rows, and has the partitions' straps of 10 um at a 40 um pitch.
# pdngen leaves all of them out over the partitions.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Vertical arm
# Its straps are laid from the arm's own edges, since it carries the horizontal arm's current as well.
# Counted from the die's west edge on the 40 um pitch, the 203.52 um arm of the 62% outline kept five VSS
# and six VDD straps of 10 um, where the 228.48 um arm had six and seven, and the top's drop rose by an
# eighth. Three straps of 24 um a net give 72 um, more than either net had. The 8 um gaps leave pdngen
# room for the short strap with which it joins the south edge's VSS rail under the pin row; 14 um straps
# on the 40 um pitch left it none.
set partition_width [ord::dbu_to_microns [[[ord::get_db] findMaster frp_partition] getWidth]]
set vertical_west $partition_width
set vertical_east [expr {$die_width - $partition_width}]
set vertical_width [expr {$vertical_east - $vertical_west}]
set vertical_strap_width 24.0
set vertical_strap_pitch 64.0
set vertical_sets [expr {int(($vertical_width - $vertical_strap_width) / $vertical_strap_pitch * 2 + 1) / 2}]
set vertical_inset [expr {($vertical_width - (2 * $vertical_sets - 1) * $vertical_strap_pitch / 2) / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $vertical_strap_width -pitch $vertical_strap_pitch \
  -offset [expr {$vertical_west + $vertical_inset}] -number_of_straps $vertical_sets -starts_with GROUND \
  -extend_to_boundary
puts [format "vertical arm %.2f to %.2f um: %d TopMetal1 straps a net of %.1f um, %.2f um from its edges" \
  $vertical_west $vertical_east $vertical_sets $vertical_strap_width \
  [expr {$vertical_inset - $vertical_strap_width / 2}]]

# Horizontal arm, from the die's west and east edges
set strap_width 10.0
set strap_pitch 40.0
set strap_edge 5.0
set sets [expr {int(($vertical_west - 2 * $strap_edge - $strap_pitch / 2 - $strap_width) / $strap_pitch) + 1}]
set east_offset [expr {$die_width - $strap_edge - $strap_width / 2 - ($sets - 0.5) * $strap_pitch}]
foreach offset [list [expr {$strap_edge + $strap_width / 2}] $east_offset] {
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $offset \
    -number_of_straps $sets -starts_with GROUND -extend_to_boundary
}

# TopMetal2 rows
# Each of the die's north and south edges gets a VDD and a VSS row of 8 um over the ends of the partitions'
# TopMetal1 straps, from 1 um inside the die's edge. The kit's rule TM2.bR wants 5 um beside a line wider
# than 5 um over a parallel run of 50 um, so the two rows of an edge stand 5 um apart, and the inner one
# ends 22 um from the edge. The offset counts to the middle of the first row.
set row_width 8.0
set edge_row_spacing 5.0
set row_margin 1.0
set row_pitch [expr {$die_height - 2 * $row_margin - 2 * $row_width - $edge_row_spacing}]
add_pdn_stripe -grid core -layer TopMetal2 -width $row_width -spacing $edge_row_spacing -pitch $row_pitch \
  -offset [expr {$row_margin + $row_width / 2}] -number_of_straps 2 -starts_with POWER -extend_to_boundary

# The horizontal arm carries its own cells' current out from the vertical arm, up to 1.4 mm to the die's
# east and west edges. One pair of rows along its middle left 14 mV of drop at its east end, against the
# top's 12 mV, so six pairs fill the arm at a 28 um pitch, each row crossing the arm's TopMetal1 straps.
# The arm's signal wires on TopMetal2 run between these rows. The router doesn't know rule TM2.bR, so the
# arm's rows are 4.8 um wide, under the rule's width, and the router's own 2 um spacing holds.
set partition_height [ord::dbu_to_microns [[[ord::get_db] findMaster frp_partition] getHeight]]
set arm_pairs 6
set arm_pitch 28.0
set arm_row_width 4.8
set row_spacing 2.0
set arm_first [expr {$die_height / 2 - ($arm_pairs - 1) * $arm_pitch / 2 - ($arm_row_width + $row_spacing) / 2}]
add_pdn_stripe -grid core -layer TopMetal2 -width $arm_row_width -spacing $row_spacing -pitch $arm_pitch \
  -offset $arm_first -number_of_straps $arm_pairs -starts_with POWER -extend_to_boundary
puts [format "horizontal arm %.2f to %.2f um: %d pairs of TopMetal2 rows from %.2f um" $partition_height \
  [expr {$die_height - $partition_height}] $arm_pairs $arm_first]

add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions: the rows join their TopMetal1 supply pins and nothing else
define_pdn_grid -name partitions -macro -cells frp_partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# Taps: three a rail on each of the north and south rows, at a sixth, a half and five sixths of the
# width, each 40 um long
# The block's abstract has kept each edge's taps 8 um deep and 2 um apart since release 1.1, which is where
# the chip joins its ring to them, so the inner row's taps reach 3 um out of the row towards the edge. Their
# parallel run with the outer row is 40 um, under the 50 um at which rule TM2.bR starts. Each such tap is
# drawn as a stripe of its net as well, since the router takes a supply pin without metal as not drawn.
set tap_length 40.0
set tap_spacing 2.0
set top_metal [[$block getTech] findLayer TopMetal2]
set band [ord::microns_to_dbu 20.0]
set tap_shift [ord::microns_to_dbu [expr {$edge_row_spacing - $tap_spacing}]]
set edge_margin [ord::microns_to_dbu $row_margin]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  set bterm [supply_port $block $name $type]
  set taps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal} {
        continue
      }
      if {[$box yMin] > $band && [$box yMax] < [$die yMax] - $band} {
        continue
      }
      set tap_bottom [$box yMin]
      set tap_top [$box yMax]
      if {[$box yMin] < $band && [$box yMin] > $edge_margin} {
        set tap_bottom [expr {$tap_bottom - $tap_shift}]
        set tap_top [expr {$tap_top - $tap_shift}]
      } elseif {[$box yMax] > [$die yMax] - $band && [$box yMax] < [$die yMax] - $edge_margin} {
        set tap_bottom [expr {$tap_bottom + $tap_shift}]
        set tap_top [expr {$tap_top + $tap_shift}]
      }
      foreach share {0.16667 0.5 0.83333} {
        set x [ord::microns_to_dbu [expr {round($share * $die_width / 0.005) * 0.005}]]
        set half [ord::microns_to_dbu [expr {$tap_length / 2}]]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top_metal [expr {$x - $half}] $tap_bottom [expr {$x + $half}] $tap_top
        $pin setPlacementStatus FIRM
        if {$tap_bottom != [$box yMin]} {
          odb::dbSBox_create $swire $top_metal [expr {$x - $half}] $tap_bottom [expr {$x + $half}] $tap_top STRIPE
        }
        incr taps
      }
    }
  }
  puts "$name: $taps taps on TopMetal2"
  if {$taps != 6} {
    error "$name has $taps taps, not 6"
  }
}

# Every partition's supply pins are joined
set bottom_metal [[$block getTech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "frp_partition"} {
    continue
  }
  set box [$inst getBBox]
  foreach name {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach via [$swire getWires] {
        if {![$via isVia] || [$via getBlockVia] eq "NULL"} {
          continue
        }
        if {[[$via getBlockVia] getBottomLayer] eq $bottom_metal
            && [$via xMin] >= [$box xMin] && [$via xMax] <= [$box xMax]
            && [$via yMin] >= [$box yMin] && [$via yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    puts "[$inst getName] $name: $vias TopMetal1 to TopMetal2 vias"
    if {$vias == 0} {
      error "[$inst getName] $name is not joined to the TopMetal2 rows"
    }
  }
}

write_db $::env(RESULTS_DIR)/pdn.odb
