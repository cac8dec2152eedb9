# Static IR drop of VDD and VSS at one level, fed at the supply pins that the design has, with each cell's
# power from a table (instance, cell, ..., watts) and each partition's total from its own

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set level $::env(DESIGN_NAME)
set case $::env(POWER_CASE)
set block [ord::get_db_block]

# No constraints are read here: with clocks defined, the same cell powers gave the solver twice the drop
set powers {}
set table [open $::env(POWER_TABLE)]
gets $table
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  dict set powers [lindex $fields 0] [lindex $fields end]
}
close $table
set partition_power 0.0
if {[info exists ::env(PARTITION_POWER)]} {
  set partition_power $::env(PARTITION_POWER)
}

# Physical cells draw nothing; any other cell missing from the table means the table is of another layout
set scene [sta::cmd_scene]
set total 0.0
set missing {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq "frp_partition"} {
    set watts $partition_power
  } elseif {[dict exists $powers $name]} {
    set watts [dict get $powers $name]
  } elseif {[regexp {^sg13g2_(fill|decap)_} $master]} {
    set watts 0.0
  } else {
    lappend missing $name
    set watts 0.0
  }
  psm::set_inst_power $inst $scene $watts
  set total [expr {$total + $watts}]
}
puts "table $::env(POWER_TABLE)"
puts "missing $level $case [llength $missing] [lrange $missing 0 4]"
puts [format "power %s %s %.6f W" $level $case $total]

set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  puts "ir $level $case $net"
  analyze_power_grid -net $net
}
