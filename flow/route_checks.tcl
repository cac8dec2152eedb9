# Route checks of a level's routed database, one session for the layout and one for each mode
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set spef $results/route_checks.spef

# Layout, and the wires for every mode
if {![info exists ::env(MODE)] || $::env(MODE) eq ""} {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  file delete -force $spef
  read_db $results/route.odb
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  puts "section layout begin"

  # Placement legality
  if {[catch {check_placement -verbose -report_file_name $reports/route_checks_placement.rpt} message]} {
    puts "check placement 1 $message"
  } else {
    puts "check placement 0"
  }

  # Macros: placed, inside the core, on the manufacturing grid and apart
  set core [$block getCoreArea]
  set grid [$tech getManufacturingGrid]
  set macros {}
  set illegal 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set faults {}
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend faults "not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "off the grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "overlaps [$other getName]"
      }
    }
    if {[llength $faults] > 0} {
      incr illegal
      puts "check macro_fault [$inst getName] [join $faults {, }]"
    }
    lappend macros $inst
  }
  puts "check macros [llength $macros] illegal $illegal"

  # Supply pins of every instance
  set supply_pins 0
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr supply_pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr unconnected
        if {$unconnected <= 20} {
          puts "check supply_fault [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  puts "check supply_pins $supply_pins unconnected $unconnected"

  # Supply grid
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      set name [$net getName]
      if {[catch {check_power_grid -net $name -error_file $reports/route_checks_grid_$name.rpt} message]} {
        puts "check power_grid $name 1 $message"
      } else {
        puts "check power_grid $name 0"
      }
    }
  }

  # Signal nets with two or more terminals and no wire
  set nets 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr nets
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      if {$unrouted <= 20} {
        puts "check unrouted_net [$net getName]"
      }
    }
  }
  puts "check unrouted_nets $unrouted of $nets"

  # The router's last DRC report, one entry per violation
  set drc_report $reports/route_drc.rpt
  if {![file exists $drc_report]} {
    puts "check router_drc missing $drc_report"
  } else {
    set violations 0
    set lines 0
    set stream [open $drc_report]
    while {[gets $stream line] >= 0} {
      incr lines
      if {[regexp {^\s*violation type:} $line]} {
        incr violations
      }
    }
    close $stream
    if {$lines > 0 && $violations == 0} {
      puts "check router_drc unread $drc_report"
    } else {
      puts "check router_drc $violations"
    }
  }

  puts "section layout end"

  # Wires for the timing of every mode
  puts "section parasitics begin"
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  puts "section parasitics end"
} else {
  set mode $::env(MODE)
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $results/route.odb
  set ::clock_tree_built 1

  # Constraints of the mode. The warnings that reading them gives fall between the section lines, where the
  # gate counts them.
  puts "section sdc $mode begin"
  read_sdc constraints/$design/$mode.sdc
  puts "section sdc $mode end"
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $spef

  puts "section unconstrained $mode begin"
  check_setup -verbose -unconstrained_endpoints
  puts "section unconstrained $mode end"

  # Worst setup and hold at each corner
  puts "section slack $mode begin"
  foreach corner {slow fast} {
    puts [format "check slack %s %s setup %.3f tns %.3f hold %.3f" $mode $corner [sta::worst_slack -max -scene $corner] \
      [sta::total_negative_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  puts "section slack $mode end"
  report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/route_checks_${mode}_paths.txt
  report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/route_checks_${mode}_paths.txt
}
