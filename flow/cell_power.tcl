# Each cell's power at one level in scan shift, or in a stated estimate of the functional load, written as a
# table of instance, cell and watts for the IR drop analysis

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
set level $::env(DESIGN_NAME)
set case $::env(POWER_CASE)

# Wires: extracted once routed, else estimated from the placement
set mode [expr {$case eq "shift" ? "shift" : "func"}]
set ::clock_tree_built [expr {$::env(SPEF_FILE) ne ""}]
read_sdc constraints/$level/$mode.sdc
if {$::env(SPEF_FILE) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Flops and latches; the memories and partitions keep what their own inputs give them
set registers {}
foreach cell [all_registers] {
  if {![regexp {^(RM_IHPSG13_|frp_partition)} [get_property $cell ref_name]]} {
    lappend registers $cell
  }
}
set outputs [get_pins -of_objects $registers -filter "direction == output"]

# Scan shift moves a random pattern through every chain at 20 MHz, so each flop and lockup latch output
# changes in half the TCK cycles (0.01 a ns), and so does every data input. The estimate of the functional
# load, for a level without a power report of its workload, has them change in one core cycle out of ten.
# Densities are given in changes a ns, since -activity was read against another period than the clock's.
set density [expr {$case eq "shift" ? 0.5 / 50.0 : 0.1 / 6.45}]
set_power_activity -input -density $density -duty 0.5
set_power_activity -pins $outputs -density $density -duty 0.5
puts [format "%s: %.4f changes a ns on %d register outputs and on the inputs, read back as %s" $case $density \
  [llength $outputs] [get_property [lindex $outputs 0] activity]]

set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\ttotal_w"
set total 0.0
set leakage_only 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL" || [get_property $inst ref_name] eq "frp_partition"} {
    continue
  }

  # Tie cells on estimated wires come out infinite; they never switch, so they count with their leakage
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage watts
  if {![string is double -strict $watts] || !($watts == $watts && abs($watts) < 1e30)} {
    if {![string match sg13g2_tie* [get_property $inst ref_name]]} {
      error "[get_full_name $inst]: power $watts W"
    }
    set watts $leakage
    incr leakage_only
  }
  puts $table "[string map {\\ {}} [get_full_name $inst]]\t[get_property $inst ref_name]\t$watts"
  set total [expr {$total + $watts}]
}
close $table
puts "$leakage_only tie cells at their leakage alone"
puts [format "cell power %s %s %.6f W" $level $case $total]
