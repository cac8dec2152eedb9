# Procedures that both levels' stages use

# Cells that a repair adds
proc cell_names {block} {
  set names {}
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc new_cell_area {block before} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# Area of every cell but the macros and partitions
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# Worst setup, total negative and worst hold slack, a line a scene
proc slack_lines {scenes} {
  set lines {}
  foreach scene $scenes {
    lappend lines [format "%s setup %.3f tns %.3f hold %.3f" $scene [sta::worst_slack -max -scene $scene] \
      [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  return [join $lines \n]
}

# A summary report, a line each argument, that the log shows as well
proc summary_report {name args} {
  set report [open $::env(REPORTS_DIR)/$name w]
  foreach line $args {
    puts $report $line
  }
  close $report
  puts [exec cat $::env(REPORTS_DIR)/$name]
}

# Worst paths and electrical violations of a stage
proc path_reports {stage} {
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $::env(REPORTS_DIR)/${stage}_paths.txt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 >> $::env(REPORTS_DIR)/${stage}_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/${stage}_electrical.txt
}

# Case analysis in force in the mode of commands, a sorted list of {pin|port name value}, read back from
# the constraints that the tool writes out
proc case_analysis {} {
  set file $::env(RESULTS_DIR)/case_analysis_[pid].sdc
  write_sdc $file
  set cases {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {![string match set_case_analysis* $line]} {
      continue
    }
    if {![regexp {^set_case_analysis (\S+) \[get_(pin|port)s ([^-].*)\]$} $line -> value kind names]} {
      close $stream
      error "unread case analysis in $file: $line"
    }
    foreach name [lindex $names 0] {
      lappend cases [list $kind $name $value]
    }
  }
  close $stream
  file delete $file
  return [lsort $cases]
}

# Constraints of one mode over those of another
# A second read_sdc replaces what the first set on the same clocks, ports and paths, but case analysis only
# adds up, and the modes hold different pins (func holds the macros' BIST pins, shift leaves them free). So
# the previous mode's case analysis is cleared before the mode is read, and the round's case analysis must
# then be what the mode's own constraints set, as recorded for the level with each mode read alone
# (mode_cases.txt). At the top every mode has constraints of its own (set_mode), and nothing is cleared.
proc read_mode {mode stage} {
  foreach case [case_analysis] {
    lassign $case kind name
    set objects [get_${kind}s -quiet $name]
    if {[llength $objects] == 0} {
      error "case analysis on $kind $name, which is not found"
    }
    unset_case_analysis $objects
  }
  read_sdc constraints/$::env(DESIGN_NAME)/$mode.sdc
  check_mode_cases $mode $stage
}

# The mode's case analysis against the record, into REPORTS_DIR/STAGE_modes.txt
proc check_mode_cases {mode stage} {
  set record $::env(RESULTS_DIR)/mode_cases.txt
  set expected {}
  set count -1
  set stream [open $record]
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] ne $mode} {
      continue
    }
    if {[lindex $line 1] eq "count"} {
      set count [lindex $line 2]
    } else {
      lappend expected [lrange $line 1 end]
    }
  }
  close $stream
  if {$count != [llength $expected]} {
    error "$record: no complete record of mode $mode"
  }
  set actual [case_analysis]
  set extra {}
  foreach case $actual {
    if {$case ni $expected} {
      lappend extra $case
    }
  }
  set missing {}
  foreach case $expected {
    if {$case ni $actual} {
      lappend missing $case
    }
  }
  set report_file $::env(REPORTS_DIR)/${stage}_modes.txt
  if {![info exists ::mode_reports] || $report_file ni $::mode_reports} {
    lappend ::mode_reports $report_file
    file delete -force $report_file
  }
  set report [open $report_file a]
  puts $report "mode $mode: [llength $actual] pins and ports under case analysis, [llength $expected] in the record,\
    [llength $extra] more, [llength $missing] missing"
  foreach case $extra {
    puts $report "  more: $case"
  }
  foreach case $missing {
    puts $report "  missing: $case"
  }
  close $report
  if {[llength $extra] + [llength $missing] > 0} {
    error "mode $mode: case analysis differs from its own constraints' ([llength $extra] more, [llength $missing]\
      missing), see $::env(REPORTS_DIR)/${stage}_modes.txt"
  }
  puts "mode $mode: case analysis as recorded, [llength $actual] pins and ports"
}

# Port nets
# Repair can move loads onto a port's own net, past the buffer that placement gave the port (the clock tree
# stage's repair left the TAP's tdo and tdo_en flops on trst_n), where sign-off wants a buffer between port
# and logic. Each stage keeps these nets as they are while it repairs, and frees them after, since the mark
# is saved with the database.
proc port_nets {block} {
  set nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
    }
  }
  return [lsort -unique $nets]
}

# Supply port
# The port is made if it is missing, and every pin on it goes, since pdngen leaves one at each strap end on
# the die's edge. The caller draws the pins where the supply is to enter.
proc supply_port {block name type} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $name] $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType $type
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  return $bterm
}

# Placement reports at the slow corner, with wires estimated from the placement and ideal clocks
proc place_reports {} {
  estimate_parasitics -placement
  report_design_area > $::env(REPORTS_DIR)/place_area.txt
  report_worst_slack -max -digits 3 > $::env(REPORTS_DIR)/place_slack.txt
  report_tns -max -digits 3 >> $::env(REPORTS_DIR)/place_slack.txt
  report_worst_slack -min -digits 3 >> $::env(REPORTS_DIR)/place_slack.txt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/place_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/place_electrical.txt
  report_design_area
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
}

# The router's antenna cure fills the gaps beside its diodes with decap cells as well: each becomes the
# fill cell of its width, which has the same rails and no other Metal1
proc decaps_to_fill {block} {
  set db [ord::get_db]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_decap_(\d+)$} [$master getName] -> width]} {
      $inst swapMaster [$db findMaster sg13g2_fill_$width]
      puts "[$inst getName]: [$master getName] becomes sg13g2_fill_$width"
    }
  }
}

# A net that a port no longer uses, and the cells that drive only it, back to the tie that fed them:
# the RTL ties each scan output low, and synthesis may have buffered the tie.
# On a routed block the wire of the net where the walk stops is taken up as well, so that incremental
# routing routes that net again without the stub to the removed pin.
proc remove_dead_drivers {net {routed 0}} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set input_net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1} {
      set net $input_net
    } else {
      if {$routed && $input_net ne "NULL" && [$input_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$input_net getWire]
      }
      set net NULL
    }
  }
}

# Buffers and inverters that a repair left without a load
# The resizer can move every load of a buffer that it added to another driver and keep the buffer. Such a
# cell serves nothing, so it goes with its net, on the routed block. Spare cells, which are untouchable and
# have open outputs, stay.
proc remove_unloaded_buffers {block} {
  set unloaded {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || ![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "[$inst getName]: [$master getName] with its output unconnected"
      }
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        puts "[$inst getName]: [$master getName] without a load, removed"
        lappend unloaded $net
      }
    }
  }
  foreach net $unloaded {
    remove_dead_drivers $net 1
  }
  puts "[llength $unloaded] unloaded buffers removed"
}
