# Clock gates, gated clock nets and their leaves, and the registers behind the macros' pins

proc clock_gate_cell {inst} {
  return [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]
}

proc input_iterms {net} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set iterm
  }]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Gated clock nets
# Every kit clock gate but those skipped drives a gated net. The kit's fanout limit of 8 binds clock nets
# too, and the tree builder leaves a net behind a gate as it is unless the net is given to it, so a gated
# net of more than 8 loads must be listed (by a pattern of its gate's name) and gets a tree of its own.
# Any other such net stops the stage. Returns {gate net loads listed} for each gate.
proc gated_nets {block skipped listed} {
  set found {}
  set faults {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![clock_gate_cell $inst] || $name in $skipped} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      error "clock gate $name drives no net"
    }
    set loads [expr {[llength [input_iterms $net]] + [llength [$net getBTerms]]}]
    set is_listed 0
    foreach pattern $listed {
      if {[regexp $pattern $name]} {
        set is_listed 1
      }
    }
    if {$loads > 8 && !$is_listed} {
      lappend faults "$name drives [$net getName] with $loads loads"
    }
    lappend found [list $name [$net getName] $loads $is_listed]
  }
  if {[llength $faults] > 0} {
    error "gated clock nets over 8 loads, not listed for the tree builder: [join $faults {; }]"
  }
  return $found
}

# Gated nets listed for the tree builder
proc listed_nets {gated} {
  set nets {}
  foreach entry $gated {
    if {[lindex $entry 3]} {
      lappend nets [lindex $entry 1]
    }
  }
  return $nets
}

proc gated_net_summary {gated} {
  set widest 0
  set listed 0
  foreach entry $gated {
    set widest [expr {max($widest, [lindex $entry 2])}]
    incr listed [lindex $entry 3]
  }
  return [format "%d gated clock nets, up to %d loads each, %d listed for the tree builder" [llength $gated] $widest \
    $listed]
}

# The net on a clock pin before any kit clock gate, for a lockup latch, which must not load a gated net
proc ungated_clock_net {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![clock_gate_cell [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  error "no ungated clock net above [[$iterm getInst] getName]"
}

# The kit clock gate that a clock pin is behind, through buffers and inverters, or NULL for a free leaf
proc leaf_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[clock_gate_cell $inst]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
        set net [$input getNet]
      }
    }
  }
  error "[[$iterm getInst] getName]: clock pin deeper than 64 cells below its root"
}

# Registers whose output reaches the given input pins through logic alone, a sorted list of names
proc launching_registers {iterms} {
  set registers {}
  set seen {}
  set nets [lmap iterm $iterms {$iterm getNet}]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[regexp {^sg13g2_(s?df|dl[hl])} [[$inst getMaster] getName]]} {
      dict set registers [$inst getName] 1
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
        lappend nets [$input getNet]
      }
    }
  }
  return [lsort [dict keys $registers]]
}

# The macros' address, enable and data pins, and for each macro the registers that launch onto them
proc macro_pin_registers {block} {
  set result {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pins [lmap iterm [$inst getITerms] {
      if {![regexp {^A_(ADDR|DIN)\[\d+\]$|^A_(MEN|WEN|REN)$} [[$iterm getMTerm] getName]]} continue
      set iterm
    }]
    dict set result [$inst getName] [launching_registers $pins]
  }
  return $result
}

# Gated net buffers
# A gated net whose loads see more slew than the limit at the slow corner, with the clock propagated, gets one
# buffer of the given cell at the centre of those loads. Returns the buffers.
proc buffer_gated_nets {gated cell limit} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set buffers {}
  foreach entry $gated {
    set net [$block findNet [lindex $entry 1]]
    if {[load_slew $net] <= $limit} {
      continue
    }
    set loads [input_iterms $net]
    set x 0
    set y 0
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set location [list [ord::dbu_to_microns [expr {$x / [llength $loads]}]] \
      [ord::dbu_to_microns [expr {$y / [llength $loads]}]]]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $loads {sta::db_to_sta_pin $iterm}] \
      -location $location -buffer_name clk_gated_buffer -net_name clk_gated]
    lappend buffers [sta::sta_to_db_inst $buffer]
  }
  unset_propagated_clock [all_clocks]
  detailed_placement
  puts "gated net buffers: [llength $buffers] on [llength $gated] gated nets"
  return $buffers
}

# Each gated net buffer whose loads see more slew than the limit at the slow corner is sized up, through the
# given cells in turn, on global routes of the built tree, and the stage stops on any still over the limit
proc size_gated_buffers {buffers cells limit} {
  if {[llength $buffers] == 0} {
    return "gated net buffers: none"
  }
  foreach cell [concat $cells {{}}] {
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set slow {}
    set worst 0.0
    foreach buffer $buffers {
      set slew [load_slew [[$buffer findITerm X] getNet]]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit} {
        lappend slow $buffer
      }
    }
    if {[llength $slow] == 0 || $cell eq ""} {
      break
    }
    puts [format "gated net buffers: %d of %d over %.3f ns of slew, sized up to %s" [llength $slow] [llength $buffers] \
      $limit $cell]
    foreach buffer $slow {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
    }
    detailed_placement
  }
  set sizes {}
  foreach buffer $buffers {
    dict incr sizes [[$buffer getMaster] getName]
  }
  set summary [format "gated net buffers: %s, worst slew at their registers %.3f ns at the slow corner on global routes" \
    [join [lmap {cell count} $sizes {list $count $cell}] {, }] $worst]
  puts $summary
  if {$worst > $limit} {
    error [format "slew of %.3f ns at a gated register, over %.3f ns with the largest buffer" $worst $limit]
  }
  return $summary
}

# Worst slew at a net's loads
proc load_slew {net} {
  set worst 0.0
  foreach iterm [input_iterms $net] {
    set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max_rise])}]
  }
  return $worst
}
