# Clock arrivals at the top's registers and at the partitions' registers behind their clock pins

source flow/clock_gates.tcl

# Midway between early and late arrival of the clock's rising edge at one pin
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Rising-edge registers of one clock, without the partitions, the clock gates and the clock controllers' own flops
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(frp_partition|sg13g2_s?lgcp_)} [get_property $cell ref_name]]} {
      continue
    }
    if {[string match u_*_clock.* [get_full_name $cell]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# A register that the clock reaches only through a deselected multiplexer has no arrival of it
proc register_arrivals {clock corner} {
  set times {}
  foreach pin [register_pins $clock] {
    if {![catch {clock_arrival $pin $clock $corner} time]} {
      lappend times $time
    }
  }
  return $times
}

# The partition's registers see the clock its view's max_clock_tree_path after its pin (the min path goes
# to its macros, which are clocked ahead). The arc's table is read once a corner and taken at the pin's slew.
proc view_table {corner} {
  if {[info exists ::view_tables($corner)]} {
    return $::view_tables($corner)
  }
  set files [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  foreach file $files {
    if {![string match *frp_partition_*.lib $file]} {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text \
        -> template values]} {
      error "$file has no max_clock_tree_path"
    }
    set values [split [string map {" " ""} $values] ,]
    set index {0}
    foreach {match name text_index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]+)"\)} $text] {
      if {$name eq $template} {
        set index [split [string map {" " ""} $text_index] ,]
      }
    }
    if {[llength $index] != [llength $values]} {
      error "$file: no index of $template for the clock tree path"
    }
    set ::view_tables($corner) [list $index $values]
    return $::view_tables($corner)
  }
  error "no partition view at the $corner corner"
}

proc view_latency {pin corner} {
  lassign [view_table $corner] index values
  if {[catch {get_property $pin slew_max_rise} slew]} {
    set slew 0.1
  }
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set low [lindex $index $i]
  set high [lindex $index [expr {$i + 1}]]
  set share [expr {($slew - $low) / ($high - $low)}]
  return [expr {[lindex $values $i] + $share * ([lindex $values [expr {$i + 1}]] - [lindex $values $i])}]
}

# Arrivals of one clock's registers behind an RTL clock gate and of those on the tree itself, as {gated free}
proc leaf_arrivals {clock corner} {
  set gated {}
  set free {}
  foreach pin [register_pins $clock] {
    if {[catch {clock_arrival $pin $clock $corner} time]} {
      continue
    }
    if {[leaf_gate [sta::sta_to_db_pin $pin]] ne "NULL"} {
      lappend gated $time
    } else {
      lappend free $time
    }
  }
  return [list $gated $free]
}

proc partition_clock_pins {} {
  return [get_pins -of_objects [get_cells -filter "ref_name == frp_partition" *] -filter "lib_pin_name == clk"]
}

# Register arrival inside each partition: its clock pin's arrival and the view's insertion delay
proc partition_arrivals {corner} {
  return [lmap pin [partition_clock_pins] {expr {[clock_arrival $pin core_clk $corner] + [view_latency $pin $corner]}}]
}

# One line a clock and corner: insertion delay and spread of its registers, and for core_clk the offset of
# each partition's registers from the top's mean
proc clock_summary {corners} {
  set lines {}
  foreach corner $corners {
    foreach clock {core_clk reg_clk tck} {
      set times [register_arrivals $clock $corner]
      set first [tcl::mathfunc::min {*}$times]
      set last [tcl::mathfunc::max {*}$times]
      set average [mean $times]
      set line [format "%s %s: %d registers, insertion delay %.3f to %.3f ns (mean %.3f), spread %.3f ns" \
        $corner $clock [llength $times] $first $last $average [expr {$last - $first}]]
      if {$clock eq "core_clk"} {
        set offsets {}
        foreach pin [partition_clock_pins] time [partition_arrivals $corner] {
          lappend offsets [format "%s %+.3f (pin %.3f, view %.3f)" [get_full_name [get_cells -of_objects $pin]] \
            [expr {$time - $average}] [clock_arrival $pin core_clk $corner] [view_latency $pin $corner]]
        }
        append line ", partitions' registers off the mean by [join $offsets {, }]"
      }
      lappend lines $line
      lassign [leaf_arrivals $clock $corner] gated free
      if {[llength $gated] > 0 && [llength $free] > 0} {
        lappend lines [format "%s %s: %d gated leaves (mean %.3f), %d free leaves (mean %.3f), gated against free %+.3f ns\
          on the mean, %+.3f to %+.3f ns leaf to leaf" $corner $clock [llength $gated] [mean $gated] [llength $free] \
          [mean $free] [expr {[mean $gated] - [mean $free]}] \
          [expr {[tcl::mathfunc::min {*}$gated] - [tcl::mathfunc::max {*}$free]}] \
          [expr {[tcl::mathfunc::max {*}$gated] - [tcl::mathfunc::min {*}$free]}]]
      } else {
        lappend lines "$corner $clock: [llength $gated] gated and [llength $free] free leaves"
      }
    }
  }
  return [join $lines \n]
}
