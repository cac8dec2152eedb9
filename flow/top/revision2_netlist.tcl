# Revision 2: the netlist change on the routed, filled 1.1 top, with spare gates and the identity partners

read_db $::env(BASE_DB)
set block [ord::get_db_block]

# Change record
# The record lists each pin moved, the gates and identity bits changed, the cells and dont_touch nets freed
# and every net whose pins changed, for the wiring cut, the route step and the spare and identity checks.
set changed_nets {}
set freed_cells {}
set freed_nets {}
set record {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "revision 2: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "revision 2: no net $name"
  }
  return $net
}

proc mark_changed {net} {
  global changed_nets freed_nets
  if {[$net getName] ni $changed_nets} {
    lappend changed_nets [$net getName]
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend freed_nets [$net getName]
  }
}

proc free_cell {inst} {
  global freed_cells
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  if {[$inst getName] ni $freed_cells} {
    lappend freed_cells [$inst getName]
  }
}

# Moves one pin onto a net, marking the net it leaves and the net it joins
proc connect_pin {inst_name pin net} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "revision 2: no pin $inst_name/$pin"
  }
  if {[string match spare_* $inst_name] || [string match identity_partner_* $inst_name] ||
      [string match *u_bit.tie_* $inst_name]} {
    free_cell $inst
  }
  global record
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  lappend record "move [$inst getName] $pin [expr {$old eq "NULL" ? "NULL" : [$old getName]}] \
    [expr {$net eq "NULL" ? "NULL" : [$net getName]}]"
  if {$old ne "NULL"} {
    mark_changed $old
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    mark_changed $net
    $iterm connect $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  mark_changed $net
  return $net
}

# A tie net of a spare cluster, by row: row 0 holds the tie-high and one tie-low cell, row 1 the other
proc tie_net {cluster kind} {
  return [find_net spare_${cluster}_${kind}_net]
}

# AND of a count bit's next value and clear_n from spares, in one of four forms:
#   nand    a NAND-type gate on clear_n with an inverter after it
#   mux     a mux2 with its A0 left tied low, selecting the bit while clear_n is high
#   strobe  an inverter before an a21oi that takes the read strobe and the address decode, whose AND is clear
#   nor     an inverter before a NOR2 that takes clear itself
# The NAND-type gates are a NAND2, an o21ai with its A2 left tied low and an a21oi with its B1 moved to the
# row's tie-low net. The inverters are an inv, a NOR2 with its B left tied low, a NAND2 with its B left tied
# high and an XOR2 with its B moved to the tie-high net. In the strobe and nor forms the last gate, which clear
# reaches late in the cycle, lies near the count register, and the inverter, on the early path, may lie in a
# farther cluster.
proc spare_and {form gate inverter signal out} {
  global record clear_nets clear read_strobe address_9
  lassign [split $gate :] cluster gate
  set first spare_${cluster}_${gate}
  switch $form {
    mux {
      set clear_n [dict get $clear_nets $cluster]
      connect_pin $first A1 $signal
      connect_pin $first S $clear_n
      connect_pin $first X $out
      lappend record "gate $first mux-and [$signal getName] [$clear_n getName]"
    }
    nand {
      set clear_n [dict get $clear_nets $cluster]
      set middle [new_net rev2_${cluster}_${gate}_out]
      switch -glob $gate {
        nand2_* {
          connect_pin $first A $signal
          connect_pin $first B $clear_n
        }
        oai21_* {
          connect_pin $first A1 $signal
          connect_pin $first B1 $clear_n
        }
        aoi21_* {
          connect_pin $first A1 $signal
          connect_pin $first A2 $clear_n
          connect_pin $first B1 [tie_net $cluster tielo_0]
        }
      }
      connect_pin $first Y $middle
      lappend record "gate $first nand [$signal getName] [$clear_n getName]"
      spare_inverter $inverter $middle $out
    }
    strobe {
      set middle [new_net rev2_${cluster}_${gate}_in]
      spare_inverter $inverter $signal $middle
      connect_pin $first A1 $read_strobe
      connect_pin $first A2 $address_9
      connect_pin $first B1 $middle
      connect_pin $first Y $out
      lappend record "gate $first and-not [$middle getName] [$read_strobe getName] [$address_9 getName]"
    }
    nor {
      set middle [new_net rev2_${cluster}_${gate}_in]
      spare_inverter $inverter $signal $middle
      set high [dict get $clear $cluster]
      connect_pin $first A $middle
      connect_pin $first B $high
      connect_pin $first Y $out
      lappend record "gate $first nor [$middle getName] [$high getName]"
    }
  }
}

proc spare_inverter {gate in out} {
  global record
  lassign [split $gate :] cluster gate
  set inst spare_${cluster}_${gate}
  switch -glob $gate {
    xor2_* {
      connect_pin $inst A $in
      connect_pin $inst B [tie_net $cluster tiehi_0]
      connect_pin $inst X $out
    }
    default {
      connect_pin $inst A $in
      connect_pin $inst Y $out
    }
  }
  lappend record "gate $inst inverter [$in getName] [$out getName]"
}

# DUMP_COUNT read clear
# clear_n is low in the cycle in which an answered read of address 0x0009 executes: the core's answer
# strobe (execute and respond, here its complement), no write, and the address decode that the read mux
# already has. The nets are named as in the released netlist, which the layer digests hold fixed.
set answer_n [find_net _00536_]
set command_write [find_net u_registers.command_write]
set address_9 [find_net _00548_]

proc spare_gate {inst pins out function} {
  global record
  set net [new_net $out]
  set inputs {}
  foreach {pin input} $pins {
    connect_pin $inst $pin $input
    lappend inputs [$input getName]
  }
  connect_pin $inst [expr {[string match *buf_* $inst] || [string match *xor2_* $inst] ? "X" : "Y"}] $net
  lappend record "gate $inst $function $inputs $out"
  return $net
}
set read_strobe [spare_gate spare_11_nor2_0 [list A $answer_n B $command_write] rev2_dump_count_read nor]
set clear_n [spare_gate spare_11_nand2_1 [list A $read_strobe B $address_9] rev2_dump_count_clear_n nand]

# clear_n to four clusters within the kit's fanout limit of 8 through buffers of clusters 11 and 12, and clear
# itself to the NOR2s of clusters 10 and 12, each from an inverter of its own to keep the late edge fast: a
# NOR2 of cluster 11 with its B left tied low, and the XOR2 of cluster 12 with its B moved to the tie-high net
set clear_12 [spare_gate spare_11_buf_0 [list A $clear_n] rev2_dump_count_clear_n_12 buffer]
set clear_10 [spare_gate spare_11_buf_1 [list A $clear_n] rev2_dump_count_clear_n_10 buffer]
set clear_13 [spare_gate spare_12_buf_0 [list A $clear_12] rev2_dump_count_clear_n_13 buffer]
set clear_10_high [spare_gate spare_11_nor2_1 [list A $clear_n] rev2_dump_count_clear_10 inverter]
set clear_12_high [spare_gate spare_12_xor2_0 [list A $clear_12 B [tie_net 12 tiehi_0]] rev2_dump_count_clear_12 inverter]
set clear_nets [dict create 10 $clear_10 11 $clear_n 12 $clear_12 13 $clear_13]
set clear [dict create 10 $clear_10_high 12 $clear_12_high]

# Count bits: each flop's D moves from the incrementer to the AND of the incrementer and clear_n. Bit 0
# takes the dump strobe while clear_n is low, so a dump in the cycle of the read leaves 1. The 1.1 router ran
# other nets' Metal2 over many spare pins, and some tie pins reach their tie only through a neighbour's pins,
# so only gates whose pins the router can still reach are used.
set bit_gates {
  1 {strobe 12:aoi21_0 14:nor2_0}
  2 {nor 12:nor2_0 14:nand2_1}
  3 {nor 10:nor2_0 10:xor2_0}
  4 {nand 13:nand2_1 13:inv_0}
  5 {nand 13:aoi21_0 13:nor2_0}
  6 {mux 13:mux2_0 {}}
  7 {nand 10:nand2_0 10:inv_0}
  8 {nand 10:nand2_1 10:inv_1}
  9 {nand 10:aoi21_0 10:nor2_1}
  10 {mux 10:mux2_0 {}}
  11 {nand 12:nand2_0 12:inv_0}
  12 {nand 12:nand2_1 12:inv_1}
  13 {nand 11:nand2_0 11:inv_0}
  14 {nand 11:oai21_0 11:xor2_0}
  15 {mux 11:mux2_0 {}}
}

for {set bit 0} {$bit < 16} {incr bit} {
  set flop [find_inst "u_registers.dump_count\[$bit\]\$_DFFE_PP0P_"]
  set next [[$flop findITerm D] getNet]
  set out [new_net rev2_dump_count_next_$bit]
  if {$bit == 0} {
    set gate spare_12_mux2_0
    connect_pin $gate A0 [find_net u_datapath.u_sequencer.dump_done]
    connect_pin $gate A1 $next
    connect_pin $gate S $clear_12
    connect_pin $gate X $out
    lappend record "gate $gate mux [$next getName] u_datapath.u_sequencer.dump_done [$clear_12 getName]"
  } else {
    spare_and {*}[dict get $bit_gates $bit] $next $out
  }
  connect_pin [$flop getName] D $out
}

# Identity to revision 2: IDCODE version 1 to 2 (bits 28 and 29) and ID bit 0
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "revision 2: [$inst getName] has no output"
}

# IDCODE bits 28 and 29 swap their tie cells: the version goes from 1 (bit 28 high) to 2 (bit 29 high). Each
# bit's loads move to the other bit's tie net. The partner cells stay unused, since a cell that had no net in
# 1.1 and gains one counts as added in the sign-off's comparison of the netlists.
set high_tie [find_inst {u_tap.idcode_version[0].u_bit.tie_high.u_cell}]
set low_tie [find_inst {u_tap.idcode_version[1].u_bit.tie_low.u_cell}]
set high_net [[output_pin $high_tie] getNet]
set low_net [[output_pin $low_tie] getNet]
proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return $pins
}
set high_loads [load_pins $high_net]
foreach load [load_pins $low_net] {
  connect_pin {*}$load $high_net
}
foreach load $high_loads {
  connect_pin {*}$load $low_net
}
lappend record "bit idcode 28 [$high_tie getName] [$low_tie getName] [$low_net getName]"
lappend record "bit idcode 29 [$low_tie getName] [$high_tie getName] [$high_net getName]"

# ID bit 0 goes from 0 to 1. Its partner's output pin lies under another net's Metal2, on the only track over
# it, and would count as added as well, so the bit's load moves to the tie-high net of spare cluster 12, which
# that cluster's gates have left. The bit's own tie keeps its net, with no load.
set cell [find_inst {u_registers.block_id[0].u_bit.tie_low.u_cell}]
set high [tie_net 12 tiehi_0]
foreach load [load_pins [[output_pin $cell] getNet]] {
  connect_pin {*}$load $high
}
lappend record "bit id 0 [$cell getName] spare_12_tiehi_0 [$high getName]"

# Drivers and fanout of every net whose pins changed
foreach name $changed_nets {
  set net [find_net $name]
  set loads [llength [lsearch -all -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
  set drivers [llength [lsearch -all -exact [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
  if {$drivers != 1 && $loads > 0} {
    error "revision 2: net $name has $drivers drivers"
  }
  if {$loads > 8} {
    error "revision 2: net $name has $loads loads, over the kit's fanout limit of 8"
  }
}

# The cells taken are held again for later stages
foreach name $freed_cells {
  [find_inst $name] setDoNotTouch 1
}

set file [open $::env(CHANGE_RECORD) w]
puts $file "# revision 2 change: cells freed and used, tie nets freed, identity bits flipped, nets to route"
foreach line $record {
  puts $file $line
}
foreach name [lsort $freed_cells] {
  puts $file "cell $name"
}
foreach name [lsort $freed_nets] {
  puts $file "tie_net $name"
}
foreach name [lsort $changed_nets] {
  puts $file "net $name"
}
close $file
puts "revision 2: [llength $freed_cells] cells, [llength $freed_nets] dont_touch nets freed, [llength $changed_nets] nets to route"

write_def $::env(PATCHED_DEF)
