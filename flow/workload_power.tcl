# Power of one level on a netlist workload run, at sign-off's power corner, mode and parasitics, written as a
# power run folder (report.json and power/instances.tsv) for scripts/power_split.py. A placed layout without
# SPEF_FILE takes its parasitics from the placement.

# Layout, corner and extraction
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
set level $::env(DESIGN_NAME)
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set power_dir $::env(POWER_DIR)

# Port drivers and loads of the mode, without its clocks
# The timer gives every pin in a clock network the clock's own rate, whatever the run says, so the clocks
# are left out here, as in sign-off, and the mode's other settings come from power_groups.tcl.
source $power_dir/ports.sdc

# Activity
# The simulator writes the activity of nets, and OpenROAD's SAIF reader annotates pins by name, which would
# reach only the ports. Each net's rate and duty therefore go onto every pin of the net here.
set activity {}
set table [open $::env(ACTIVITY_FILE)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] name density duty
  dict set activity $name [list $density $duty]
}
close $table

set nets_without 0
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {![dict exists $activity $name]} {
    incr nets_without
    continue
  }
  lassign [dict get $activity $name] density duty
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $port] && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}

# Nearly every signal pin of a cell with a timing model must carry the run's activity, as in sign-off, so
# that little is left to the timer's own rates. The timer takes no activity on the SRAM macros' data outputs,
# whose timing arcs are clocked, so those pins (about 2% of the partition's) count as left out.
set pins_all 0
set pins_left {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins_all
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      lappend pins_left [get_full_name $pin]
    }
  }
}
set annotated [expr {100.0 * ($pins_all - [llength $pins_left]) / $pins_all}]
puts [format "activity on %.2f%% of %d pins, %d nets not in the run" $annotated $pins_all $nets_without]
if {$annotated < 95.0} {
  error "activity on $annotated% of the pins, such as none on [lrange $pins_left 0 4]"
}

# Groups: a macro or hardened block, then a cell that drives a clock network, then a register or latch
set clock_cells {}
set group_file [open $power_dir/groups.txt]
while {[gets $group_file line] >= 0} {
  dict set clock_cells [lindex $line 1] 1
}
close $group_file
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [string map {\\ {}} [get_full_name $cell]] 1
}

# Instances
# A hardened block's view has no power of its own, so each instance of one counts with its level's power
# from its own run (BLOCK_RUNS: cell and report.json).
file mkdir $power_dir/power
set table [open $power_dir/power/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set blocks {}
foreach {cell run} [expr {[info exists ::env(BLOCK_RUNS)] ? $::env(BLOCK_RUNS) : {}}] {
  set block_report [open $run]
  if {![regexp {"power_mw": ([0-9.eE+-]+)} [read $block_report] -> block_power]} {
    error "$run gives no power_mw"
  }
  close $block_report
  dict set blocks $cell $block_power
}
set kind_mw {internal 0.0 switching 0.0 leakage 0.0 blocks 0.0}
set group_mw {sequential 0.0 combinational 0.0 clock 0.0 macro 0.0 pad 0.0}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set values {0.0 0.0 0.0 0.0}
  if {[$inst liberty_cell] ne "NULL"} {
    set values [sta::instance_power $inst [sta::cmd_scene]]
  }
  puts $table [join [list $name $cell {*}$values] \t]

  set watts [lindex $values 3]
  if {[dict exists $blocks $cell]} {
    set watts [expr {[dict get $blocks $cell] * 1e-3}]
    dict set kind_mw blocks [expr {[dict get $kind_mw blocks] + 1e3 * $watts}]
  }
  foreach kind {internal switching leakage} value [lrange $values 0 2] {
    dict set kind_mw $kind [expr {[dict get $kind_mw $kind] + 1e3 * $value}]
  }
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    set group macro
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group sequential
  } else {
    set group combinational
  }
  dict set group_mw $group [expr {[dict get $group_mw $group] + 1e3 * $watts}]
}
close $table
lassign [dict values $kind_mw] internal switching leakage block_mw
set total [expr {$internal + $switching + $leakage + $block_mw}]

# Steady window of the run
set run_log [open $::env(RUN_LOG)]
set run_text [read $run_log]
close $run_log
if {![regexp -line {^FIGURE steady_start_ns (\S+)$} $run_text -> window_start] ||
    ![regexp -line {^FIGURE steady_end_ns (\S+)$} $run_text -> window_end]} {
  error "$::env(RUN_LOG) prints no steady window"
}
set window_ns [expr {$window_end - $window_start}]

# Report
set figures [list power_mw $total internal_power_mw $internal switching_power_mw $switching \
  leakage_power_mw $leakage clock_power_mw [dict get $group_mw clock] \
  sequential_power_mw [dict get $group_mw sequential] combinational_power_mw [dict get $group_mw combinational] \
  macro_power_mw [dict get $group_mw macro] pad_power_mw [dict get $group_mw pad] \
  workload_ns $window_ns window_start_ns $window_start window_end_ns $window_end \
  workload_energy_nj [expr {$total * $window_ns * 1e-3}] annotated_pct $annotated]
set lines {}
foreach {name value} $figures {
  lappend lines [format "    \"%s\": %.9g" $name $value]
}
set block_lines {}
foreach {cell value} $blocks {
  lappend block_lines [format "    \"%s\": %.9g" $cell $value]
}
set report [open $power_dir/report.json w]
puts $report "{\n  \"top\": \"$level\",\n  \"corner\": \"$::env(CORNER)\",\n  \"activity\": \"$::env(ACTIVITY_FILE)\","
puts $report "  \"figures\": {\n[join $lines ,\n]\n  },"
puts $report "  \"blocks\": {\n[join $block_lines ,\n]\n  }\n}"
close $report
write_verilog $power_dir/netlist.v

puts [format "power %s %.3f mW: internal %.3f, switching %.3f, leakage %.4f, blocks %.3f" $level $total $internal \
  $switching $leakage $block_mw]
puts [format "groups: clock %.3f, sequential %.3f, combinational %.3f, macro %.3f mW" [dict get $group_mw clock] \
  [dict get $group_mw sequential] [dict get $group_mw combinational] [dict get $group_mw macro]]
