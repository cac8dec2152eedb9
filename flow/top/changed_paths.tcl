# The paths of a change, timed alike before and after it: the DUMP_COUNT register's functional data inputs (D,
# not the scan input), which hold the read-clear path, and with a change record every path through a net that
# the record names. Func mode, on the flow's extraction of the final layout (slow copy for setup, fast copy for
# hold), as the stages time it.
# Each line: changed_paths GROUP CHECK SLACK ENDPOINT. A group without a path is an error. With ROUTE_LIST,
# the wire length of the nets that the change routes, as this layout has them ('changed_paths wire ...').

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -max $::env(SPEF_SLOW)
read_spef -min $::env(SPEF_FAST)

# The worst path of one kind through or to the given objects, as slack and endpoint
proc worst_path {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

proc report_group {group args} {
  foreach {check delay} {setup max hold min} {
    set worst [worst_path $delay {*}$args]
    if {$worst eq {}} {
      error "changed paths: no $check path in group $group"
    }
    puts "changed_paths $group $check [join $worst { }]"
  }
}

set inputs [get_pins {u_registers.dump_count*/D}]
if {[llength $inputs] != 16} {
  error "changed paths: [llength $inputs] DUMP_COUNT data inputs found, 16 expected"
}
report_group dump_count_d -to $inputs

# The nets that the change made or gave a new load, from its record ('gate CELL FUNCTION INPUTS... OUTPUT')
if {[info exists ::env(CHANGE_RECORD)] && $::env(CHANGE_RECORD) ne ""} {
  set nets {}
  set file [open $::env(CHANGE_RECORD)]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "gate"} {
      lappend nets [lindex $line end]
    }
  }
  close $file
  if {[llength $nets] == 0} {
    error "changed paths: no gate in $::env(CHANGE_RECORD)"
  }
  set worst_setup {}
  set worst_hold {}
  foreach name $nets {
    set net [get_nets $name]
    if {[llength $net] != 1} {
      error "changed paths: net $name of the record not found"
    }
    foreach {check delay} {setup max hold min} {
      set worst [worst_path $delay -through $net]
      if {$worst eq {}} {
        error "changed paths: no $check path through $name"
      }
      set var worst_$check
      if {[set $var] eq {} || [lindex $worst 0] < [lindex [set $var] 0]} {
        set $var [concat $worst [list $name]]
      }
    }
  }
  puts "changed_paths new_logic setup [join $worst_setup { }]"
  puts "changed_paths new_logic hold [join $worst_hold { }]"
  puts "changed_paths new_logic nets [llength $nets]"
}

# Wire of the nets that the change routes again, in this layout: a net that it does not hold is a new one
if {[info exists ::env(ROUTE_LIST)] && $::env(ROUTE_LIST) ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $::env(ROUTE_LIST)]
  set names [split [string trim [read $file]] \n]
  close $file
  set found 0
  set length 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    incr found
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  puts [format "changed_paths wire nets %d of %d length_um %.0f" $found [llength $names] [expr {double($length) / $dbu}]]
}
