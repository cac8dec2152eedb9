# Clock arrivals at the registers and at the macros' clock pins

# Midway between early and late arrival of the rising edge at one pin
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# The macro clock gates are no sinks of the register tree
proc register_arrivals {corner} {
  set times {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref ne "sg13g2_slgcp_1" && ![string match RM_IHPSG13_* $ref]} {
      lappend times [clock_arrival $pin $corner]
    }
  }
  return $times
}

proc macro_arrivals {corner} {
  set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"] \
    -filter "lib_pin_name == A_CLK"]
  return [lmap pin $pins {clock_arrival $pin $corner}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# One line a corner: the register tree's insertion delay and spread, and each macro's advance on the mean
proc clock_summary {corners} {
  set lines {}
  foreach corner $corners {
    set times [register_arrivals $corner]
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    set average [mean $times]
    set advances [lmap time [macro_arrivals $corner] {format %.3f [expr {$average - $time}]}]
    lappend lines [format "%s: %d registers, insertion delay %.3f to %.3f ns (mean %.3f), spread %.3f ns, macro advance %s ns" \
      $corner [llength $times] $first $last $average [expr {$last - $first}] [join $advances " "]]
  }
  return [join $lines \n]
}
