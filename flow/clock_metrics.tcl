# Clock insertion delay and skew at the registers of each root, and the macros' clock advance on the
# registers, at one corner with extracted wires

foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
set corner $::env(CORNER)

# Midway between early and late arrival of the clock's rising edge at a pin
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Registers of each root; clock gates, memories and the top's partition views aside
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(sg13g2_s?lgcp|RM_IHPSG13_|frp_partition)} $ref]} {
      continue
    }
    set time [arrival $pin $name]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    puts "root $corner $name no register arrivals"
    continue
  }
  set first [tcl::mathfunc::min {*}$times]
  set last [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set means($name) $mean
  puts [format "root %s %s registers %d insertion %.3f to %.3f mean %.3f skew %.3f" $corner $name [llength $times] \
    $first $last $mean [expr {$last - $first}]]
}

# Macro clock pins against the mean register arrival of their clock
foreach pin [get_pins -of_objects $macros -filter "lib_pin_name == A_CLK"] {
  foreach name [array names means] {
    set time [arrival $pin $name]
    if {$time ne ""} {
      puts [format "macro %s %s %s arrival %.3f advance %.3f" $corner $name [get_full_name $pin] $time \
        [expr {$means($name) - $time}]]
    }
  }
}
