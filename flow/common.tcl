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
