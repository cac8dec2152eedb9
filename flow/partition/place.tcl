# Placement, scan chains by location, and the first timing
set previous pdn
source flow/open_stage.tcl
source flow/common.tcl
source flow/partition/mouths.tcl
set_routing_layers -signal Metal2-Metal5

# Lane-crossing logic
# The router can hardly cross a macro upright, so a net whose cells sit in two lanes' channels goes
# round the macros' east ends. The logic that joins the lanes is therefore held in a region just east
# of the column: the dump read, the sequencer, the MBIST compare, and every gate between registers of
# two lanes or of these three alone.
proc register_cell {master} {
  return [expr {[$master isBlock] || [regexp {^sg13g2_(sdf|df|dl|slgcp|lgcp)} [$master getName]]}]
}

# A register's side: its lane, "x" for the lane-crossing modules, or none
proc register_side {inst} {
  set name [$inst getName]
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.} $name -> lane]} {
    return $lane
  }
  if {[regexp {^u_(dump|sequencer|bist)\.} $name]} {
    return x
  }
  return {}
}

# Sides of the registers that a gate reaches through logic alone, forward or backward; clock,
# reset and scan pins do not count
proc counted_pin {iterm} {
  return [expr {![regexp {^(CLK|RESET_B|SCE|SCD|A_CLK|A_BIST_CLK)$} [[$iterm getMTerm] getName]]}]
}
proc reached_sides {inst direction} {
  global reached
  set key "$direction [$inst getName]"
  if {[dict exists $reached $key]} {
    return [dict get $reached $key]
  }
  dict set reached $key {}
  set sides {}
  foreach iterm [$inst getITerms] {
    if {$direction eq "forward" ? ![$iterm isOutputSignal] : (![$iterm isInputSignal] || ![counted_pin $iterm])} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
        continue
      }
      set other_inst [$other getInst]
      if {![register_cell [$other_inst getMaster]]} {
        lappend sides {*}[reached_sides $other_inst $direction]
      } elseif {$direction eq "backward" || [counted_pin $other]} {
        lappend sides {*}[register_side $other_inst]
      }
    }
  }
  set sides [lsort -unique $sides]
  dict set reached $key $sides
  return $sides
}

set reached {}
set crossing {}
set lane_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[register_cell $master]} {
    set side [register_side $inst]
    if {$side eq "x"} {
      lappend crossing $inst
    } elseif {$side ne ""} {
      dict lappend lane_cells $side $inst
    }
    continue
  }
  set sides [lsort -unique [concat [reached_sides $inst forward] [reached_sides $inst backward]]]
  set lanes [lsearch -all -inline -not $sides x]
  if {[llength $lanes] >= 2 || $sides eq "x"} {
    lappend crossing $inst
  } elseif {[llength $lanes] == 1} {
    dict lappend lane_cells $lanes $inst
  }
}

# The region lies along the column's east end, from the lowest channel to the highest, and is 70 um
# wide, about three times the cells' area. It starts 15 um clear of the column: the nets that leave
# the channels for the region turn upright at the macros' ends, and with the region's cells against the
# column they ran short of tracks there. At 10 um the clock gates' enables left an edge of that strip
# beside a channel's corner two tracks over in the global route.
set macro_boxes [macro_boxes $block]
set channels [lane_channels $block]
set column_ux [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 2}]]
set region_lx [expr {$column_ux + [ord::microns_to_dbu 15.0]}]
set region_ux [expr {$region_lx + [ord::microns_to_dbu 70.0]}]
set region_ly [lindex $macro_boxes 0 3]
set region_uy [lindex $macro_boxes end 1]
set region [odb::dbRegion_create $block lane_crossing]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $region_lx $region_ly $region_ux $region_uy
set group [odb::dbGroup_create $region lane_crossing]
set area 0.0
foreach inst $crossing {
  $group addInst $inst
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "lane-crossing region: %d cells, %.0f um2" [llength $crossing] $area]

# Lanes
# Each lane's own registers and logic stay in its channel, between the macros whose pins they drive and
# read. The placer keeps every other cell out of a region, so the lane's logic must join it too.
for {set pair 0} {$pair < [llength $channels]} {incr pair} {
  lassign [lindex $channels $pair] channel_lx channel_ly -> channel_uy
  set region [odb::dbRegion_create $block lane_$pair]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $channel_lx $channel_ly $column_ux $channel_uy
  set group [odb::dbGroup_create $region lane_$pair]
  foreach inst [dict get $lane_cells $pair] {
    $group addInst $inst
  }
  puts "lane $pair: [llength [dict get $lane_cells $pair]] cells in its channel"
}

# Global placement
# Cells take about 35% of the room beside the macros. A target density of 0.6 keeps the lane
# logic close to its macros' pins without crowding the routes into the channels. Routability-driven
# placement spreads each lane's logic along its channel, since every mouth is close to full.
global_placement -timing_driven -routability_driven -density 0.6

# The regions have done their work. Kept, they would hold every later buffer out of the channels,
# since legalization admits no cell outside a region's group into it.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Spare cells
source flow/spares.tcl
place_spares $block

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

# Within a chain, the flops of each lane's channel follow one another, out along its lower rows and back
# along its upper ones, so that the chain passes the channel's mouth twice and never crosses a macro
proc channel_order {flops x y channels column_ux} {
  set outside {}
  set inside [lrepeat [llength $channels] {}]
  foreach flop $flops {
    lassign $flop inst flop_x flop_y
    set index -1
    if {$flop_x < $column_ux} {
      set index [lsearch -exact [lmap channel $channels {
        expr {$flop_y >= [lindex $channel 1] && $flop_y <= [lindex $channel 3]}
      }] 1]
    }
    if {$index < 0} {
      lappend outside $flop
    } else {
      lset inside $index [concat [lindex $inside $index] [list $flop]]
    }
  }
  set path [nearest_neighbour_order $outside $x $y]
  foreach channel $channels members $inside {
    set middle [expr {([lindex $channel 1] + [lindex $channel 3]) / 2}]
    set lower {}
    set upper {}
    foreach flop $members {
      if {[lindex $flop 2] < $middle} {
        lappend lower $flop
      } else {
        lappend upper $flop
      }
    }
    lappend path {*}[lsort -integer -decreasing -index 1 $lower] {*}[lsort -integer -increasing -index 1 $upper]
  }
  return $path
}

# A chain never ends on a synchronizer's first stage (stage[0] of the sync cell), since its
# output would then reach a port straight from a metastable flop
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach entry $chains part $parts {
  lassign $entry chain x y
  set ordered {}
  foreach flop [channel_order $part $x $y $channels $column_ux] {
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

# Scan enable into the channels
# Placement buffered scan_en while the lanes' regions held every other cell out of the channels, so the
# enable tree's leaves for the channels' flops and clock gates stood east of the column. With the clock
# gates on the tree, 36 of its branches crossed each mouth (6 in release 1.3's routed layout), and the
# global route left an edge beside the column's end a track over. The enable pins in each channel are
# therefore taken off that tree onto a buffer of their own at the channel's mouth, which the repair below
# buffers inside the channel, and the tree's cells left without loads go.
set db [ord::get_db]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set tree_nets [list [list $scan_enable_net 0]]
set channel_pins [lrepeat [llength $channels] {}]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  lassign [lindex $tree_nets $index] net inverted
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
      set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
      lappend tree_nets [list [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]]
      continue
    }
    set channel [pin_channel $iterm $channels]
    if {$channel >= 0 && !$inverted} {
      lset channel_pins $channel [concat [lindex $channel_pins $channel] [list $iterm]]
    }
  }
}
set mouth_x [expr {$column_ux + [ord::microns_to_dbu 4.0]}]
set channel 0
foreach box $channels pins $channel_pins {
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] scan_enable_mouth_$channel]
  set net [odb::dbNet_create $block scan_enable_channel_$channel]
  [$buffer findITerm A] connect $scan_enable_net
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $mouth_x [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
  $buffer setPlacementStatus PLACED
  puts "scan_en: [llength $pins] pins in channel $channel behind its mouth buffer"
  incr channel
}
remove_unloaded_buffers $block

# Port buffers, electrical repair and setup
# The misses left here are long wires driven by small gates (the dump multiplexer's
# path across to the pins), which buffering cures before the tree is built.
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

detailed_placement
check_placement -verbose

# Reports
place_reports
check_spares $block place

write_db $::env(RESULTS_DIR)/place.odb
write_def $::env(RESULTS_DIR)/place.def
