# Metal change: the spliced layout, its fill put back, extraction and timing in every mode

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(SPLICED_DEF)
set ::clock_tree_built 1
source flow/common.tcl
source flow/top/clock_arrivals.tcl
set_mode func
read_sdc $::env(SDC_FILE)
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
set block [ord::get_db_block]
set scenes {slow fast shift_slow shift_fast capture_slow capture_fast}

# Fill back
# The places where fill made way for the new wires are filled again by the 1.1 rules, each fill layer only
# where its own fill went. The clock and pin keep-outs are drawn as in 1.1, and the fill that stays is kept
# out as well, grown so that new fill keeps the rules' 0.6 um from it.
source flow/fill.tcl
set regions {}
set file [open $::env(FILL_REMOVED)]
foreach line [split [string trim [read $file]] \n] {
  lassign $line layer x0 y0 x1 y1
  dict lappend regions $layer [list $x0 $y0 $x1 $y1]
}
close $file

# Removed shapes within 2 um of each other form one region, filled as its bounding box grown by 1 um
proc merge_boxes {boxes gap} {
  set merged {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set joined 1
    while {$joined} {
      set joined 0
      set rest {}
      foreach other $merged {
        lassign $other a0 b0 a1 b1
        if {$a0 - $gap <= $x1 && $x0 - $gap <= $a1 && $b0 - $gap <= $y1 && $y0 - $gap <= $b1} {
          set x0 [expr {min($x0, $a0)}]
          set y0 [expr {min($y0, $b0)}]
          set x1 [expr {max($x1, $a1)}]
          set y1 [expr {max($y1, $b1)}]
          set joined 1
        } else {
          lappend rest $other
        }
      }
      set merged $rest
    }
    lappend merged [list $x0 $y0 $x1 $y1]
  }
  return $merged
}

set grow [ord::microns_to_dbu 1.0]
set areas {}
dict for {layer boxes} $regions {
  dict set areas $layer [lmap box [merge_boxes $boxes [ord::microns_to_dbu 2.0]] {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]
  }]
}

set before {}
foreach fill [$block getFills] {
  dict set before $fill 1
}
set keepout [keepout_net $block flow/fill_rules.json]
set kept [odb::dbNet_create $block fill_kept]
set swire [odb::dbSWire_create $kept ROUTED]
set fill_grow [ord::microns_to_dbu 0.18]
set bin [ord::microns_to_dbu 20.0]
set area_bins {}
dict for {layer boxes} $areas {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set i [expr {$x0 / $bin - 1}]} {$i <= $x1 / $bin + 1} {incr i} {
      for {set j [expr {$y0 / $bin - 1}]} {$j <= $y1 / $bin + 1} {incr j} {
        dict set area_bins "$layer $i $j" 1
      }
    }
  }
}
set kept_shapes 0
foreach fill [$block getFills] {
  set rect [$fill getRect]
  set key "[[$fill getTechLayer] getName] [expr {[$rect xMin] / $bin}] [expr {[$rect yMin] / $bin}]"
  if {![dict exists $area_bins $key]} {
    continue
  }
  odb::dbSBox_create $swire [$fill getTechLayer] [expr {[$rect xMin] - $fill_grow}] [expr {[$rect yMin] - $fill_grow}] \
    [expr {[$rect xMax] + $fill_grow}] [expr {[$rect yMax] + $fill_grow}] NONE
  incr kept_shapes
}
puts "metal change: $kept_shapes fill shapes near the regions kept out"
set calls 0
dict for {layer boxes} $areas {
  foreach box $boxes {
    density_fill -rules flow/fill_rules.json -area [lmap value $box {ord::dbu_to_microns $value}]
    incr calls
  }
}
odb::dbNet_destroy $kept
odb::dbNet_destroy $keepout

# New fill stays only on its own layer's regions
set added 0
set dropped 0
foreach fill [$block getFills] {
  if {[dict exists $before $fill]} {
    continue
  }
  set layer [[$fill getTechLayer] getName]
  set rect [$fill getRect]
  set inside 0
  if {[dict exists $areas $layer]} {
    foreach box [dict get $areas $layer] {
      lassign $box x0 y0 x1 y1
      if {[$rect xMin] >= $x0 && [$rect xMax] <= $x1 && [$rect yMin] >= $y0 && [$rect yMax] <= $y1} {
        set inside 1
        break
      }
    }
  }
  if {$inside} {
    incr added
  } else {
    odb::dbFill_destroy $fill
    incr dropped
  }
}
# Fill left within the rules' spacing of a new wire goes: the router may leave its guides, near which the
# fill was taken out
set bins {}
set spaces [rule_spaces flow/fill_rules.json]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach name [split [string trim [read [set file [open $::env(ROUTE_LIST)]]]] \n] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    foreach level [lindex [shape_levels $shape] 0] {
      set layer [[[$block getDataBase] getTech] findRoutingLayer $level]
      if {$layer ne "NULL" && [dict exists $spaces [$layer getName]]} {
        add_keepout bins $level [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
          [expr {[dict get $spaces [$layer getName]] + 5}]
      }
    }
  }
}
close $file
clock_keepouts $block $::fill_clock_space $::fill_clock_neighbour_space bins
pin_keepouts $block $::fill_pin_space bins
clear_fill $block $bins
puts "metal change: fill put back in $calls regions, $added shapes kept and $dropped on other layers or outside dropped"
summary_report change_fill.txt [fill_report $block]

# Extraction and timing in every mode at both corners, scaled as for 1.1
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
foreach corner {slow fast} {
  exec tclsh flow/spef.tcl $corner $::env(RESULTS_DIR)/final.spef $::env(RESULTS_DIR)/final_$corner.spef
}
read_spef -max $::env(RESULTS_DIR)/final_slow.spef
read_spef -min $::env(RESULTS_DIR)/final_fast.spef
check_antennas -report_file $::env(REPORTS_DIR)/route_antennas.rpt
summary_report route_slack.txt [slack_lines $scenes]
path_reports route
summary_report route_clock.txt [clock_summary {slow fast}]

write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/final.def
