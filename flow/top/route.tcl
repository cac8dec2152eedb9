# Global and detailed routing, antenna diodes at the partitions' pins, repair and filler cells

# Clock tree database at the slow and fast corners, in func, shift and capture
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
source flow/common.tcl
set_mode func
read_sdc $::env(SDC_FILE)
check_mode_cases func route
set_propagated_clock [all_clocks]
foreach mode {shift capture} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  read_mode $mode route
  set_propagated_clock [all_clocks]
}
set_mode func
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set scenes {slow fast shift_slow shift_fast capture_slow capture_fast}

source flow/top/clock_arrivals.tcl
source flow/spares.tcl

# Antenna diodes at the partitions
# The partition's abstract has no antenna areas, so the router sees neither the gates behind its inputs nor
# that a top gate on one of its outputs reaches its driver only through the partition's upper metal. Each
# partition input that the top drives gets an sg13g2_antennanp in the row next to its pin, and each top gate
# on a partition output one beside the gate. Clock, reset and test pins are inputs like the rest.
set diode_master [$db findMaster sg13g2_antennanp]
set die_middle [expr {[[$block getDieArea] yMax] / 2}]
set row_step [ord::microns_to_dbu 6.0]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "frp_partition"} {
    continue
  }
  set north [expr {[[$inst getBBox] yMin] > $die_middle}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set places {}
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      lappend places [$pin xCenter] [expr {$north ? [$pin yMin] - $row_step : [$pin yMax] + $row_step}]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend places {*}[[$load getInst] getLocation]
        }
      }
    }
    foreach {x y} $places {
      set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
puts "$diodes antenna diodes at the partitions"
global_connect
detailed_placement
check_placement -verbose

# Identity partners kept clear
# A metal change that flips an identity bit joins the bit's net to its partner's output pin with Metal1,
# Metal2 and Via1. Obstructions over each partner's output pin on both layers keep every other net's wires
# off it, and are taken away once the routing is done.
set partner_obstructions {}
foreach inst [$block getInsts] {
  if {![string match identity_partner_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [$iterm getBBox]
    foreach layer {Metal1 Metal2} {
      lappend partner_obstructions [odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
        [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    }
  }
}
puts "[llength $partner_obstructions] obstructions over the identity partners' output pins"

# Wide supply rows kept clear
# The kit's rule TM2.bR wants 5 um beside a TopMetal2 line wider than 5 um over a parallel run of 50 um,
# and the router keeps only the layer's 2 um. A strip of 3 um along each long side of every such supply
# row holds other wires to the rule's distance, and goes once the routing is done. The side that faces the
# other row of its edge gets none, since no wire fits between them and the inner row's taps reach into it.
set top_metal2 [[$db getTech] findLayer TopMetal2]
set wide_row [ord::microns_to_dbu 5.0]
set row_clearance [ord::microns_to_dbu 3.0]
set die [$block getDieArea]
set wide_rows {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal2
          && [$box getDX] > $wide_row && [$box getDY] > $wide_row} {
        lappend wide_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
# Each strip as its box, and the box of the rule's reach on that side, in which another row faces it. The
# reach takes one unit more, so that a row exactly 5 um away counts.
set reach [expr {$wide_row + 1}]
set row_obstructions {}
foreach row $wide_rows {
  lassign $row x1 y1 x2 y2
  if {$x2 - $x1 > $y2 - $y1} {
    set sides [list \
      [list $x1 [expr {$y1 - $row_clearance}] $x2 $y1] [list $x1 [expr {$y1 - $reach}] $x2 $y1] \
      [list $x1 $y2 $x2 [expr {$y2 + $row_clearance}]] [list $x1 $y2 $x2 [expr {$y2 + $reach}]]]
  } else {
    set sides [list \
      [list [expr {$x1 - $row_clearance}] $y1 $x1 $y2] [list [expr {$x1 - $reach}] $y1 $x1 $y2] \
      [list $x2 $y1 [expr {$x2 + $row_clearance}] $y2] [list $x2 $y1 [expr {$x2 + $reach}] $y2]]
  }
  foreach {strip side} $sides {
    lassign $side sx1 sy1 sx2 sy2
    set facing 0
    foreach other $wide_rows {
      lassign $other ox1 oy1 ox2 oy2
      if {$ox1 < $sx2 && $ox2 > $sx1 && $oy1 < $sy2 && $oy2 > $sy1} {
        set facing 1
      }
    }
    lassign $strip left bottom right top
    set left [expr {max($left, [$die xMin])}]
    set bottom [expr {max($bottom, [$die yMin])}]
    set right [expr {min($right, [$die xMax])}]
    set top [expr {min($top, [$die yMax])}]
    if {!$facing && $right > $left && $top > $bottom} {
      lappend row_obstructions [odb::dbObstruction_create $block $top_metal2 $left $bottom $right $top]
    }
  }
}
puts "[llength $wide_rows] TopMetal2 supply shapes wider than 5 um, [llength $row_obstructions] obstructions beside them"
if {[llength $row_obstructions] == 0} {
  error "no TopMetal2 supply row wider than 5 um was found"
}

# Global routing
# The top may route signals on every layer. On Metal2 to Metal5 alone the cross is short of horizontal tracks
# where the horizontal arm meets the vertical one, since some 600 wires pass there to the partitions' pins,
# and global routing overflows even with no layer derated. TopMetal2 therefore takes signals as well, between
# the supply rows, and TopMetal1 with it, which every way up to TopMetal2 passes. No layer is derated, because
# the cross has no tracks to spare and detailed routing of the top is short.
set_routing_layers -signal Metal2-TopMetal2
set_global_routing_layer_adjustment Metal2-Metal5 0.0
global_route -congestion_report_file $::env(REPORTS_DIR)/route_congestion.rpt -verbose

# Slew and load repair on the global routes
estimate_parasitics -global_routing
puts "global route:\n[slack_lines $scenes]"
set port_nets [port_nets $block]
set_dont_touch $port_nets
global_route -start_incremental
repair_design -slew_margin 40 -cap_margin 20
unset_dont_touch $port_nets
detailed_placement
global_route -end_incremental

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose

# Fill before detailed routing, without decap cells, whose Metal1 breaks the kit's rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Detailed routing
detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal2 -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
  -verbose 1

# Setup and hold on the extracted wires
# One round of repair in every mode at both corners, routed incrementally. Its hold cells are counted apart.
# Sign-off takes this kit's capacitance 12% higher at the slow corner and 12% lower at the fast one. On the
# nominal extraction the estimator's gate-to-angle path, whose weak gates drive long wires, read +0.32 ns
# here and +0.01 ns there, so late timing is repaired on the slow copy and early timing on the fast one.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
foreach corner {slow fast} {
  exec tclsh flow/spef.tcl $corner $::env(RESULTS_DIR)/final.spef $::env(RESULTS_DIR)/final_$corner.spef
}
read_spef -max $::env(RESULTS_DIR)/final_slow.spef
read_spef -min $::env(RESULTS_DIR)/final_fast.spef
puts "detailed route:\n[slack_lines $scenes]"
remove_fillers
set_dont_touch $port_nets
global_route -start_incremental

# Setup is mended here by sizing alone, and only below 0.1 ns. The routed junction of the two arms has no
# tracks to spare: the 1,000 to 1,500 buffers that a setup repair with buffering put there left its
# incremental global route over capacity, and so did sizing up to a 0.4 ns margin (1,757 cells upsized,
# 12 gcell edges over) or a 0.2 ns one (816 cells, 1 edge).
repair_timing -setup -setup_margin 0.1 -skip_buffering
set before [cell_names $block]
repair_timing -hold -hold_margin 0.03
set hold_area [new_cell_area $block $before]
unset_dont_touch $port_nets
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal2 -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
  -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/route_antennas.rpt

# Decap cells to fill
decaps_to_fill $block
foreach obstruction [concat $partner_obstructions $row_obstructions] {
  odb::dbObstruction_destroy $obstruction
}

# Metal fill
source flow/fill.tcl
metal_fill $block {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# Reports from extracted wires, scaled as for the repair
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
foreach corner {slow fast} {
  exec tclsh flow/spef.tcl $corner $::env(RESULTS_DIR)/final.spef $::env(RESULTS_DIR)/final_$corner.spef
}
read_spef -max $::env(RESULTS_DIR)/final_slow.spef
read_spef -min $::env(RESULTS_DIR)/final_fast.spef
report_design_area > $::env(REPORTS_DIR)/route_area.txt
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match sg13g2_fill_* [$master getName]]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
  }
}
summary_report route_slack.txt [slack_lines $scenes] \
  [format "%d cells without fill, %.0f um2, post-route hold cells %.0f um2 (%.2f%%)" $cells $cell_area $hold_area \
    [expr {100.0 * $hold_area / $cell_area}]]
path_reports route

summary_report route_clock.txt [clock_summary {slow fast}]
report_design_area
check_spares $block route

write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/final.def
