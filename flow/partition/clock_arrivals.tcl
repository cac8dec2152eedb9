# Clock arrivals at the registers and at the macros' clock pins

# Midway between early and late arrival of the rising edge at one pin
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Clock pins of the flops, each with its place: gated behind an RTL clock gate, or free on the tree
proc register_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    lappend leaves [list [$inst getName] [sta::db_to_sta_pin $iterm] [expr {[leaf_gate $iterm] ne "NULL"}]]
  }
  return $leaves
}

# Arrival at every flop's clock pin at one corner, by flop name, with the gated ones apart
proc register_times {corner} {
  set times {}
  foreach leaf [register_leaves] {
    lassign $leaf name pin is_gated
    dict set times $name [list [clock_arrival $pin $corner] $is_gated]
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Advance of each macro's clock pin on each register that launches onto its address, enable or data pins
# (macro_pin_registers), as {mean min max registers pairs}
proc macro_advances {macro_registers corner {times {}}} {
  set block [ord::get_db_block]
  if {[dict size $times] == 0} {
    foreach name [lsort -unique [concat {*}[dict values $macro_registers]]] {
      set pin [sta::db_to_sta_pin [[$block findInst $name] findITerm CLK]]
      dict set times $name [list [clock_arrival $pin $corner] 0]
    }
  }
  set advances {}
  set registers {}
  dict for {macro names} $macro_registers {
    set clock_pin [sta::db_to_sta_pin [[$block findInst $macro] findITerm A_CLK]]
    set macro_time [clock_arrival $clock_pin $corner]
    foreach name $names {
      if {![dict exists $times $name]} {
        error "$name drives macro $macro but has no clock arrival"
      }
      lappend advances [expr {[lindex [dict get $times $name] 0] - $macro_time}]
      dict set registers $name 1
    }
  }
  if {[llength $advances] == 0} {
    error "no register drives a macro's address, enable or data pins"
  }
  return [list [mean $advances] [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances] \
    [dict size $registers] [llength $advances]]
}

# Lines a corner: the register tree's insertion delay and spread, the skew of gated against free leaves, and
# the macros' advance on the registers that drive them
proc clock_summary {corners macro_registers} {
  set lines {}
  foreach corner $corners {
    set times [register_times $corner]
    set gated {}
    set free {}
    dict for {name entry} $times {
      lassign $entry time is_gated
      if {$is_gated} {
        lappend gated $time
      } else {
        lappend free $time
      }
    }
    set all [concat $gated $free]
    set first [tcl::mathfunc::min {*}$all]
    set last [tcl::mathfunc::max {*}$all]
    lappend lines [format "%s: %d registers, insertion delay %.3f to %.3f ns (mean %.3f), spread %.3f ns" \
      $corner [llength $all] $first $last [mean $all] [expr {$last - $first}]]
    if {[llength $gated] > 0 && [llength $free] > 0} {
      lappend lines [format "%s: %d gated leaves %.3f to %.3f ns (mean %.3f), %d free leaves %.3f to %.3f ns (mean %.3f),\
        gated against free %+.3f ns on the mean, %+.3f to %+.3f ns leaf to leaf" $corner \
        [llength $gated] [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated] [mean $gated] \
        [llength $free] [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free] [mean $free] \
        [expr {[mean $gated] - [mean $free]}] \
        [expr {[tcl::mathfunc::min {*}$gated] - [tcl::mathfunc::max {*}$free]}] \
        [expr {[tcl::mathfunc::max {*}$gated] - [tcl::mathfunc::min {*}$free]}]]
    } else {
      lappend lines "$corner: [llength $gated] gated and [llength $free] free leaves"
    }
    lassign [macro_advances $macro_registers $corner $times] average low high registers pairs
    lappend lines [format "%s: macro clock advance on the %d registers that drive the macros' address, enable and\
      data pins (%d register and macro pairs): mean %.3f ns, min %.3f ns, max %.3f ns" $corner $registers $pairs \
      $average $low $high]
  }
  return [join $lines \n]
}
