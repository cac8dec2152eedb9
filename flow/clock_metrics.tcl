# Clock insertion delay and skew at the registers of each root, the skew of gated against free registers, and
# the macros' clock advance on the registers that drive their pins, at one corner with extracted wires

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

source flow/clock_gates.tcl
set block [ord::get_db_block]

# Registers of each root; clock gates, memories and the top's partition views aside. Each is gated (behind
# an RTL clock gate) or free.
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  set gated {}
  set free {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(sg13g2_s?lgcp|RM_IHPSG13_|frp_partition)} $ref]} {
      continue
    }
    set time [arrival $pin $name]
    if {$time eq ""} {
      continue
    }
    lappend times $time
    if {[leaf_gate [sta::sta_to_db_pin $pin]] ne "NULL"} {
      lappend gated $time
    } else {
      lappend free $time
    }
  }
  if {![llength $times]} {
    puts "root $corner $name no register arrivals"
    continue
  }
  set first [tcl::mathfunc::min {*}$times]
  set last [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "root %s %s registers %d insertion %.3f to %.3f mean %.3f skew %.3f" $corner $name [llength $times] \
    $first $last $mean [expr {$last - $first}]]
  if {[llength $gated] && [llength $free]} {
    set gated_mean [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]
    set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
    puts [format "gated %s %s registers %d mean %.3f free %d mean %.3f offset %.3f" $corner $name [llength $gated] \
      $gated_mean [llength $free] $free_mean [expr {$gated_mean - $free_mean}]]
  }
}

# Each macro's clock pin against the registers that launch onto its address, enable and data pins
set advances {}
set registers {}
dict for {macro names} [macro_pin_registers $block] {
  set macro_time [arrival [sta::db_to_sta_pin [[$block findInst $macro] findITerm A_CLK]] clk]
  foreach register $names {
    lappend advances [expr {[arrival [sta::db_to_sta_pin [[$block findInst $register] findITerm CLK]] clk] - $macro_time}]
    dict set registers $register 1
  }
}
if {[llength $advances]} {
  puts [format "macro %s registers %d pairs %d advance mean %.3f min %.3f max %.3f" $corner [dict size $registers] \
    [llength $advances] [expr {[tcl::mathop::+ {*}$advances] / [llength $advances]}] \
    [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
} elseif {[llength $macros]} {
  puts "macro $corner no register drives the macros' pins"
}

# Setup and hold at the macros' functional pins
set pins {}
foreach macro $macros {
  foreach name {A_ADDR* A_DIN* A_MEN A_WEN A_REN} {
    lappend pins {*}[get_pins -of_objects $macro -filter "lib_pin_name =~ $name"]
  }
}
if {[llength $pins]} {
  set setup [lmap pin $pins {get_property $pin slack_max}]
  set hold [lmap pin $pins {get_property $pin slack_min}]
  puts [format "macro pins %s %d worst setup %.3f worst hold %.3f" $corner [llength $pins] \
    [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}
