# A small block with gated clock nets, then what the clock-tree stages find in it

foreach file [list $::env(TECH_LEF) $::env(SC_LEF)] {
  read_lef $file
}
read_liberty $::env(LIB_FILE)
read_verilog $::env(NETLIST_FILE)
link_design small
set block [ord::get_db_block]
source flow/clock_gates.tcl

proc names {insts} {
  return [lmap inst $insts {expr {$inst eq "NULL" ? "free" : [$inst getName]}}]
}

# A net of nine loads stops the stage unless it is listed
if {[catch {gated_nets $block {} {}} message]} {
  puts "caught unlisted: $message"
} else {
  puts "missed unlisted"
}
set gated [gated_nets $block {} {{^u_wide$}}]
puts "listed: [gated_net_summary $gated]"
puts "listed nets: [listed_nets $gated]"
set gated [gated_nets $block {u_wide} {}]
puts "skipped: [gated_net_summary $gated]"

# Leaves behind a gate, through a buffer, and on the tree
foreach flop {u_wide_0 u_narrow_0 u_free_0} {
  set iterm [[$block findInst $flop] findITerm CLK]
  puts "leaf $flop: [names [list [leaf_gate $iterm]]], ungated net [[ungated_clock_net $iterm] getName]"
}

# Registers behind a data pin, through logic alone
puts "launching: [launching_registers [list [[$block findInst u_target] findITerm D]]]"
