# Clock trees with the partitions' registers balanced against the top's, then repair at both corners

# Placed database at the slow and fast corners, each with its partition view
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/place.odb
set_mode func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

source flow/top/clock_arrivals.tcl
source flow/common.tcl
source flow/spares.tcl

proc output_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction == output"]]
}

proc buffer_net {buffer} {
  return [[[sta::sta_to_db_inst $buffer] findITerm X] getNet]
}

# Where a cell stands, in microns, for the root buffers that go beside it
proc cell_location {cell} {
  return [lmap value [[sta::sta_to_db_inst [get_cells $cell]] getLocation] {ord::dbu_to_microns $value}]
}

# Partition and register branches of the core root
# The four partitions' clock pins and the top's registers each hang on a branch of their own, so that the
# partitions can be set against the top by their own insertion delay rather than balanced as plain sinks.
# Every branch's root buffer stands beside its root multiplexer at the south edge, so that the tree, not
# one long wire, carries the clock up the cross: every port and reset budget counts from the mean arrival,
# and a later tree leaves those paths less of the period.
set core_mux [cell_location u_core_clock.u_root_mux.u_cell]
set partition_pins [partition_clock_pins]
set register_pins {}
foreach pin [get_pins -of_objects [output_net u_core_clock.u_root_mux.u_cell] -filter "direction == input"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "frp_partition"} {
    lappend register_pins $pin
  }
}
puts "core root: [llength $partition_pins] partitions, [llength $register_pins] registers and latches"
set partition_root [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $partition_pins -buffer_name clk_partition_root \
  -net_name clk_partition -location $core_mux]
set register_root [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $register_pins -buffer_name clk_register_root \
  -net_name clk_register -location $core_mux]

# Register root and TAP branches
# The register root gets a root buffer of its own too. TCK feeds both controllers' test multiplexers, so in
# shift it is the source of all three roots; the TAP's flops hang on a branch of their own, apart from the
# multiplexers, so that the TAP can be set against the other roots.
set reg_pins [get_pins -of_objects [output_net u_reg_clock.u_root_mux.u_cell] -filter "direction == input"]
set reg_mux [cell_location u_reg_clock.u_root_mux.u_cell]
set reg_root [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $reg_pins -buffer_name reg_clk_root -net_name reg_clk_root \
  -location $reg_mux]
set tap_pins {}
foreach pin [get_pins -of_objects [get_nets tck] -filter "direction == input"] {
  if {![string match u_*_clock.u_test_mux.* [get_full_name [get_cells -of_objects $pin]]]} {
    lappend tap_pins $pin
  }
}
set tap_root [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $tap_pins -buffer_name tck_tap_root -net_name tck_tap \
  -location $reg_mux]
puts "reg root: [llength $reg_pins] registers and latches, TAP branch: [llength $tap_pins] pins"

# Clock controllers
# Each controller's few flops and its capture gate run on the port clock; a buffer of their own gives them a
# tree, which the builder leaves out for so few sinks.
foreach {controller port} {u_core_clock core_clk u_reg_clock reg_clk} {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets $port] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend pins $pin
    }
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -buffer_name ${controller}_clock_buffer \
    -net_name ${controller}_clock
  puts "$port: [llength $pins] controller pins behind their own buffer"
}
detailed_placement

# Gated clock nets
# The RTL's clock gates are sinks of the branch that their registers would be on, with those registers. The
# clock controllers' own gates make the roots and are no part of this.
set controller_gates {}
foreach inst [$block getInsts] {
  if {[clock_gate_cell $inst] && [regexp {^u_(core|reg)_clock\.} [$inst getName]]} {
    lappend controller_gates [$inst getName]
  }
}
# No gated net of the top needs a tree of its own, since the RTL gives each gate at most eight flops
set listed_gates {}
set gated [gated_nets $block $controller_gates $listed_gates]
puts "clock gates: [gated_net_summary $gated]"

# Wide gated nets
# A gate's eight flops each follow their own data, so in the derotator, the broadcast and the MBIST select
# they sat up to 850 um apart. A buffer at their centre, even the largest, left 0.19 ns of slew, and buffers
# for parts of them left it on the wire from the gate. Such a gate is cloned instead: its flops are halved
# along the longer side until no group spreads over 200 um, and each group gets a copy of the gate at its
# centre, on the same clock, enable and test enable, which the tree then reaches as one more leaf.
proc spread_groups {points limit} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] < 2 || [ord::dbu_to_microns [expr {$width + $height}]] <= $limit} {
    return [list $points]
  }
  set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  return [concat [spread_groups [lrange $points 0 [expr {$half - 1}]] $limit] \
    [spread_groups [lrange $points $half end] $limit]]
}

set cloned_gates 0
set clones 0
foreach entry $gated {
  set gate [$block findInst [lindex $entry 0]]
  set net [$block findNet [lindex $entry 1]]
  set points [lmap iterm [input_iterms $net] {
    set box [[$iterm getInst] getBBox]
    list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  set groups [spread_groups $points 200]
  if {[llength $groups] < 2} {
    continue
  }
  incr cloned_gates
  set index 0
  foreach part $groups {
    set x [expr {round([::tcl::mathop::+ {*}[lmap point $part {lindex $point 1}]] / double([llength $part]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap point $part {lindex $point 2}]] / double([llength $part]))}]
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
      set clone_net [odb::dbNet_create $block "[$net getName]_clone$index"]
      $clone_net setSigType CLOCK
      foreach pin {CLK GATE SCE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $clone_net
      foreach point $part {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr clones
    }
    incr index
  }
}
global_connect
detailed_placement
puts "wide gated nets: $cloned_gates gates cloned $clones times"
set gated [gated_nets $block $controller_gates $listed_gates]
puts "clock gates after cloning: [gated_net_summary $gated]"

# Gated net buffers, as in the partition: one at the flops' centre of each gated net that the gate alone
# drives too slowly, balanced by the branch trees and sized on global routes once they stand
set gated_buffers [buffer_gated_nets $gated sg13g2_buf_2 0.18]

# Trees
# IHP's Liberty allows a fanout of 8, which binds the trees' leaves as well. Listed gated nets get their
# trees first, in a call of their own, so that the branch trees balance the registers behind them against
# the others. The branch trees get no skew on purpose: the branches are set against each other below, by the
# partitions' views, and the builder's own trade of skew for slack had put 0.1 ns between the four partition
# pins. Which way it went there turned on placement changes as far off as one spare cluster in the west arm.
estimate_parasitics -placement
set tree_nets [lmap root [list $register_root $partition_root $reg_root $tap_root] {[buffer_net $root] getName}]
if {[llength [listed_nets $gated]] > 0} {
  clock_tree_synthesis -clk_nets [listed_nets $gated] -sink_clustering_size 8
}
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size 8 -max_skew 0
set_propagated_clock [all_clocks]
detailed_placement
set_routing_layers -signal Metal2-TopMetal2
set_global_routing_layer_adjustment Metal2-Metal5 0.0
set gated_sizes [size_gated_buffers $gated_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 0.18]
estimate_parasitics -placement

# Buffers go in front of a branch's root while the branch is more than 30 ps early at the slow corner, as the
# command given says, several at a time while it is far off
proc delay_branch {root name early_command} {
  set early [eval $early_command]
  puts [format "%s: %.3f ns early" $name $early]
  set count 0
  while {$early > 0.03} {
    if {$count >= 60} {
      error [format "%s still %.3f ns early after %d delay buffers" $name $early $count]
    }
    for {set step 0} {$step < max(1, int($early / 0.15))} {incr step} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [get_full_name $root]/A] \
        -buffer_name ${name}_delay -net_name ${name}_delay
      incr count
    }
    estimate_parasitics -placement
    set early [eval $early_command]
    puts [format "%s: %.3f ns early after %d delay buffers" $name $early $count]
  }
  return $count
}

# Partition balance
# A partition's registers see the clock its view's insertion delay after its pin. The branch that arrives
# early waits until the partitions' registers and the top's, on the mean, are within 30 ps of one another.
set ::clock_tree_built 1
read_mode func cts
estimate_parasitics -placement
set registers_early {expr {[mean [partition_arrivals slow]] - [mean [register_arrivals core_clk slow]]}}
set partitions_early {expr {[mean [register_arrivals core_clk slow]] - [mean [partition_arrivals slow]]}}
if {[eval $registers_early] > 0} {
  delay_branch $register_root clk_register $registers_early
} else {
  delay_branch $partition_root clk_partition $partitions_early
}

# Shift balance
# In shift all three roots carry TCK, and the register port's and MBIST's crossings become paths of one
# clock. The register root and the TAP wait for the core root, so that their hold needs no delay cells. Shift
# has a mode of its own beside func, with scenes at both corners, since its clocks and port delays can't be
# read over the functional ones.
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_mode shift cts
set_propagated_clock [all_clocks]
estimate_parasitics -placement
delay_branch $reg_root reg_clk_root \
  {expr {[mean [register_arrivals core_clk shift_slow]] - [mean [register_arrivals reg_clk shift_slow]]}}
delay_branch $tap_root tck_tap \
  {expr {[mean [register_arrivals core_clk shift_slow]] - [mean [register_arrivals tck shift_slow]]}}
set_mode func
detailed_placement

# Setup and hold repair against the budgets of the built tree
# Hold is repaired at both corners with 30 ps in hand, and the cells that it adds are counted apart.
read_mode func cts
set port_nets [port_nets $block]
set_dont_touch $port_nets
estimate_parasitics -placement
repair_design
repair_timing -setup
set before [cell_names $block]
repair_timing -hold -hold_margin 0.03
set hold_area [new_cell_area $block $before]

# The test modes are repaired after the functional mode, and only by adding buffers and sizing up, because
# shift's 50 ns clock would otherwise let the repair size functional paths down. Capture joins shift here,
# since only in test mode do the resets reach every flop straight from their ports.
set_mode capture
define_scene capture_slow -mode capture -liberty $::env(SLOW_LIB_FILES)
define_scene capture_fast -mode capture -liberty $::env(FAST_LIB_FILES)
read_mode capture cts
set_propagated_clock [all_clocks]
set_mode shift
read_mode shift cts
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -skip_size_down -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
set before [cell_names $block]
repair_timing -hold -hold_margin 0.03 -skip_size_down
set hold_area [expr {$hold_area + [new_cell_area $block $before]}]
set shift_slack [slack_lines {shift_slow shift_fast capture_slow capture_fast}]
report_checks -path_delay max -scene shift_slow -group_path_count 5 -digits 3 > $::env(REPORTS_DIR)/cts_shift_paths.txt
report_checks -path_delay min -scene shift_fast -group_path_count 5 -digits 3 >> $::env(REPORTS_DIR)/cts_shift_paths.txt
set_mode func
unset_dont_touch $port_nets

detailed_placement
check_placement -verbose

# Reports in the functional mode
estimate_parasitics -placement
set cell_area [cell_area $block]
summary_report cts_summary.txt [slack_lines {slow fast}] $shift_slack "clock gates: [gated_net_summary $gated]" $gated_sizes \
  [clock_summary {slow fast}] \
  [format "hold cells %.0f um2, %.2f%% of %.0f um2 of cells" $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
report_design_area > $::env(REPORTS_DIR)/cts_area.txt
path_reports cts
report_design_area
check_spares $block cts

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
