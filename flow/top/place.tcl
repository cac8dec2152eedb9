# Placement in the cross, scan chains into the partitions, and the first timing
set previous pdn
source flow/open_stage.tcl
set_routing_layers -signal Metal2-Metal5
set db [ord::get_db]

# Core reset root
# The core reset reaches every flop of the top and the partitions' rst_n pins at the centre of the cross.
# Left to the placer, its synchronizer and test-mode multiplexer sat by core_rst_n on the south edge, and
# the repaired tree ran up the vertical arm and back down (-0.25 ns in func, and -0.37 ns against the
# partitions' 2.05 ns test-mode reset budget). They are placed side by side at the die's centre, so the
# tree starts there and only the port's own wire runs up the arm.
# The flops are sorted by name, not by handle, so that the last is the second stage.
set root_cells {}
foreach name [lsort -dictionary [lmap inst [$block getInsts] {
  if {![regexp {^u_core_reset\.u_release\.stage} [$inst getName]]} continue
  $inst getName
}]] {
  lappend root_cells [$block findInst $name]
}
set release_net [[[lindex $root_cells end] findITerm Q] getNet]
foreach iterm [$release_net getITerms] {
  if {[string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
    lappend root_cells [$iterm getInst]
  }
}
if {[llength $root_cells] != 3} {
  error "expected the core reset's two release flops and its multiplexer, found [llength $root_cells] cells"
}

# The partitions' rst_n pins take their own buffer from the multiplexer, placed with it, so that they never
# hang at the end of the top flops' reset tree: in test mode the run from core_rst_n to those pins has only
# 2.05 ns, most of it spent on the port's wire up the arm. Left on the shared tree, the repair reached them
# through up to ten buffers, 1.1 ns late.
set reset_mux [lindex $root_cells end]
set reset_pins [lmap iterm [[[$reset_mux findITerm X] getNet] getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  set iterm
}]
if {[llength $reset_pins] != 4} {
  error "expected the core reset to reach 4 partition pins, found [llength $reset_pins]"
}
set partition_reset [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] partition_reset_buffer]
set partition_reset_net [odb::dbNet_create $block partition_reset]
[$partition_reset findITerm A] connect [[$reset_mux findITerm X] getNet]
[$partition_reset findITerm X] connect $partition_reset_net
foreach iterm $reset_pins {
  $iterm disconnect
  $iterm connect $partition_reset_net
}
lappend root_cells $partition_reset

set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $centre_y && $centre_y < [$box yMax] && [$box xMin] <= $centre_x && $centre_x < [$box xMax]} {
    set root_row $row
  }
}
set site [[$root_row getSite] getWidth]
set x [expr {[[$root_row getBBox] xMin] + ($centre_x - [[$root_row getBBox] xMin]) / $site * $site}]
foreach inst $root_cells {
  $inst setOrient [$root_row getOrient]
  $inst setLocation $x [[$root_row getBBox] yMin]
  $inst setPlacementStatus FIRM
  puts [format "core reset root: %s at (%.2f, %.2f)" [$inst getName] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns [[$root_row getBBox] yMin]]]
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}

# Global placement
# Rows exist only in the cross, and the partitions are fixed blocks, so the cells stay in the top region.
# Cells take under half of its rows; 0.6 keeps each arm's logic near its pins.
global_placement -timing_driven -density 0.6
source flow/identity.tcl

# Spare cells
source flow/spares.tcl
place_spares $block

# Scan chains
# Chain k runs from scan_in[k] through a segment of top flops and a lockup latch into scan_in[k % 8] of
# partition k / 8, whose scan_out[k % 8] drives scan_out[k]. Where the segment changes clock root it has
# another lockup latch. The flops are halved by x, then by y, so
# that each partition's eight segments lie in its own quarter of the cross, then by x, y and x again.
#
# Every stage of a synchronizer but its last may feed the next stage alone, so all its stages stay in one
# part, where the chain takes them one after another. Split over two parts, a middle stage ended a segment
# and fed its lockup latch. A synchronizer therefore enters the halving as one item at its first stage, with
# all its stages, and each halving splits the flops, not the items, in two. Moved into their first stage's
# part after the halving instead, the stages of the MBIST crossings made one segment six flops longer than
# the rest, and the chains spread 2.45% against the 2% limit.
set partitions {u_part_ll u_part_rr u_part_lr u_part_rl}

# A synchronizer's stages by name: stage[N] is stage N, and a flop named first ahead of them (in the
# crossings' synchronizers of the other side's reset) is stage -1
proc synchronizer_stage {name} {
  if {[regexp {^(.*\.)stage\\?\[(\d+)\\?\](\$.*)?$} $name -> prefix stage]} {
    return [list $prefix $stage]
  }
  if {[regexp {^(.*\.)first(\$.*)?$} $name -> prefix]} {
    return [list $prefix -1]
  }
  return {}
}

set flops {}
set singles {}
set synchronizers [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*" *] {
  set inst [sta::sta_to_db_inst $cell]
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend flops $flop
  set found [synchronizer_stage [$inst getName]]
  if {[llength $found] > 0} {
    lassign $found prefix stage
    dict lappend synchronizers $prefix [list $stage $flop]
  } else {
    lappend singles [list [list $flop] [lindex $flop 1] [lindex $flop 2]]
  }
}
set items $singles
dict for {prefix stages} $synchronizers {
  set stages [lsort -integer -index 0 $stages]
  set first [lindex $stages 0 1]
  lappend items [list [lmap stage $stages {lindex $stage 1}] [lindex $first 1] [lindex $first 2]]
}

set parts [list $items]
foreach axis {1 2 1 2 1} {
  set halves {}
  foreach part $parts {
    set sorted [lsort -integer -index $axis $part]
    set total 0
    foreach item $sorted {
      incr total [llength [lindex $item 0]]
    }
    set count 0
    set middle 0
    foreach item $sorted {
      if {2 * $count >= $total - 1} {
        break
      }
      incr count [llength [lindex $item 0]]
      incr middle
    }
    lappend halves [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
  }
  set parts $halves
}
set parts [lmap part $parts {concat {*}[lmap item $part {lindex $item 0}]}]

# The quarters come west-south, west-north, east-south, east-north, with eight parts each
set quarters [dict create u_part_lr 0 u_part_ll 1 u_part_rl 2 u_part_rr 3]

source flow/scan.tcl

# Synchronizer stages in a chain
# A synchronizer's first stage may feed its second stage and nothing else, or the crossing check fails, so
# wherever a first stage falls in a chain its later stages follow it at once. Both lie on one clock root. A
# later stage joins them only if every stage before it is in the same segment; otherwise it keeps its own place.
proc synchronizer_stages_together {ordered} {
  set stages {}
  foreach inst $ordered {
    set found [synchronizer_stage [$inst getName]]
    if {[llength $found] > 0} {
      dict set stages {*}$found $inst
    }
  }
  set result {}
  set placed {}
  foreach inst $ordered {
    if {[dict exists $placed $inst]} {
      continue
    }
    set found [synchronizer_stage [$inst getName]]
    if {[llength $found] == 0} {
      lappend result $inst
      dict set placed $inst 1
      continue
    }
    lassign $found prefix stage
    set lowest [expr {[dict exists $stages $prefix -1] ? -1 : 0}]
    set pulled [expr {$stage > $lowest}]
    for {set earlier $lowest} {$earlier < $stage} {incr earlier} {
      if {![dict exists $stages $prefix $earlier]} {
        set pulled 0
      }
    }
    if {$pulled} {
      continue
    }
    lappend result $inst
    dict set placed $inst 1
    if {$stage == $lowest} {
      for {set stage [expr {$lowest + 1}]} {[dict exists $stages $prefix $stage]} {incr stage} {
        set next [dict get $stages $prefix $stage]
        if {![dict exists $placed $next]} {
          lappend result $next
          dict set placed $next 1
        }
      }
    }
  }
  return $result
}
source flow/common.tcl

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Lockup latch, open while its clock is low: it takes the bit of the flop before it at the falling edge
# and holds it through the next rising edge, so flops on a later tree still see it. Its reset is tied off.
proc lockup_latch {block name data_net clock_net x y} {
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  set tie_net [odb::dbNet_create $block "${name}_reset"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  set latch_net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $latch_net
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $latch_net
}

# Clock root of each flop: in shift all run on TCK, but through separate trees. A flop behind an RTL clock gate
# is on its root's tree like any other, and its lockup latch takes the clock from above the gate, so that no
# gated net gains a load.
source flow/clock_gates.tcl
set roots [dict create]
foreach {root cells} [list \
    core [all_registers -rise_clock core_clk -cells] \
    reg [all_registers -rise_clock reg_clk -cells] \
    tck_fall [all_registers -fall_clock tck -cells]] {
  foreach cell $cells {
    if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
      dict set roots [sta::sta_to_db_inst $cell] $root
    }
  }
}
foreach flop $flops {
  if {![dict exists $roots [lindex $flop 0]]} {
    dict set roots [lindex $flop 0] tck
  }
}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach name $partitions {
  set partition [$block findInst $name]
  set index [lsearch $partitions $name]
  set quarter [dict get $quarters $name]
  set north [expr {[[$partition getBBox] yMin] > [$die yMax] / 2}]

  # The quarter's parts and the partition's scan inputs, each in order of x
  set order {}
  foreach part [lrange $parts [expr {8 * $quarter}] [expr {8 * $quarter + 7}]] {
    set sum 0
    foreach flop $part {
      incr sum [lindex $flop 1]
    }
    lappend order [list [expr {$sum / [llength $part]}] $part]
  }
  set inputs {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set iterm [$partition findITerm "scan_in\[$bit\]"]
    lappend inputs [list $bit [lindex [centre [$iterm getBBox]] 0]]
  }
  set inputs [lsort -integer -index 1 $inputs]

  foreach entry [lsort -integer -index 0 $order] input $inputs {
    set part [lindex $entry 1]
    set bit [lindex $input 0]
    set chain [expr {8 * $index + $bit}]
    set scan_in [$partition findITerm "scan_in\[$bit\]"]
    set scan_out [$partition findITerm "scan_out\[$bit\]"]

    # Within a segment the flops go by clock root, TCK, the register root and the core root, each root's
    # flops by nearest neighbour back from the partition's pin, so that the segment ends beside it. The flops
    # on TCK's falling edge follow the first of these roots, never the scan input, because that input's budget
    # counts from the core root, which in shift runs several nanoseconds behind TCK, and would eat their half
    # cycle. Each of them then retimes the chain by half a cycle, as a lockup latch would.
    lassign [centre [$scan_in getBBox]] x y
    set runs {}
    foreach root {core reg tck tck_fall} {
      set group {}
      foreach flop $part {
        if {[dict get $roots [lindex $flop 0]] eq $root} {
          lappend group $flop
        }
      }
      set run {}
      foreach flop [nearest_neighbour_order $group $x $y] {
        lassign $flop inst x y
        set run [linsert $run 0 $inst]
      }
      dict set runs $root $run
    }
    set ordered {}
    set falling [dict get $runs tck_fall]
    foreach root {tck reg core} {
      set ordered [concat $ordered [dict get $runs $root]]
      if {[llength $ordered] > 0} {
        set ordered [concat $ordered $falling]
        set falling {}
      }
    }
    set ordered [synchronizer_stages_together [concat $falling $ordered]]

    # A lockup latch follows the last flop of each rising-edge root, the last one into the partition, unless
    # a falling-edge flop comes next
    set previous_net [port_net $block "scan_in\[$chain\]"]
    $scan_in disconnect
    set latches 0
    foreach inst $ordered next [lrange $ordered 1 end] {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous_net
      set previous_net [[$inst findITerm Q] getNet]
      set root [dict get $roots $inst]
      set next_root [expr {$next eq "" ? "" : [dict get $roots $next]}]
      if {$root ne "tck_fall" && $next_root ne $root && $next_root ne "tck_fall"} {
        set latch_name [expr {$next eq "" ? "scan_lockup_$chain" : "scan_lockup_${chain}_$latches"}]
        if {$next eq ""} {
          lassign [centre [$scan_in getBBox]] latch_x latch_y
          set latch_y [expr {$north ? $latch_y - [ord::microns_to_dbu 6.0] : $latch_y + [ord::microns_to_dbu 6.0]}]
        } else {
          lassign [centre [$inst getBBox]] latch_x latch_y
        }
        set previous_net [lockup_latch $block $latch_name $previous_net [ungated_clock_net [$inst findITerm CLK]] \
          $latch_x $latch_y]
        incr latches
      }
    }
    $scan_in connect $previous_net

    # The partition's scan_out drives the port; the RTL's tie and its buffer go
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out getNet]
    $out disconnect
    $out connect [$scan_out getNet]
    remove_dead_drivers $old_net

    puts $report "chain $chain: [llength $ordered] top flops, $latches lockup latches, $name scan_in\[$bit\]"
    foreach inst $ordered {
      puts $report "  [$inst getName] ([dict get $roots $inst])"
    }
    puts "scan chain $chain: [llength $ordered] top flops and $latches lockup latches into $name scan_in\[$bit\]"
  }
}
close $report

# Every scan flop on exactly one chain
set stitched 0
foreach flop $flops {
  set inst [lindex $flop 0]
  set scan_data [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$scan_data eq "NULL" || $scan_data eq $output} {
    error "scan flop [$inst getName] is on no chain"
  }
  incr stitched
}
puts "scan chains: $stitched flops stitched"

# Each synchronizer stage but the last followed at once by the next
set followed 0
dict for {prefix stages} $synchronizers {
  set by_stage [dict create]
  foreach stage $stages {
    dict set by_stage [lindex $stage 0] [lindex $stage 1 0]
  }
  dict for {stage inst} $by_stage {
    if {![dict exists $by_stage [expr {$stage + 1}]]} {
      continue
    }
    set next_inst [dict get $by_stage [expr {$stage + 1}]]
    if {[[$next_inst findITerm SCD] getNet] ne [[$inst findITerm Q] getNet]} {
      error "scan chain: [$inst getName] is not followed by [$next_inst getName]"
    }
    incr followed
  }
}
puts "scan chains: $followed synchronizer stages followed by their next stage"

# Port buffers, electrical repair and setup
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

detailed_placement
check_placement -verbose
global_connect

# Reports
place_reports

# Utilization of the top region's rows
set cell_area [cell_area $block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set utilization [format "top region: cells %.0f um2 in rows of %.0f um2, %.1f%%" $cell_area $row_area \
  [expr {100.0 * $cell_area / $row_area}]]
puts $utilization
set area_report [open $::env(REPORTS_DIR)/place_area.txt a]
puts $area_report $utilization
close $area_report
check_spares $block place

write_db $::env(RESULTS_DIR)/place.odb
write_def $::env(RESULTS_DIR)/place.def
