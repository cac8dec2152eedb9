# The mode's port drivers and loads, and the cells that drive a clock network, for the workload power

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

# A placed layout has no clock tree yet, and its parasitics are estimated
if {[info exists ::env(SPEF_FILE)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
} else {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set power_dir $::env(POWER_DIR)
file mkdir $power_dir

# Port drivers and loads
write_sdc -digits 9 $power_dir/mode.sdc
set mode [open $power_dir/mode.sdc]
set ports [open $power_dir/ports.sdc w]
set settings 0
while {[gets $mode line] >= 0} {
  if {[regexp {^(set_load|set_driving_cell) } $line]} {
    puts $ports $line
    incr settings
  }
}
close $mode
close $ports
if {$settings == 0} {
  error "the mode sets no port driver or load"
}

# Clock network
set groups [open $power_dir/groups.txt w]
set count 0
foreach inst [sta::network_leaf_instances] {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      puts $groups "clock [string map {\\ {}} [get_full_name $inst]]"
      incr count
      break
    }
  }
}
close $groups
puts "$settings port settings, $count cells drive a clock network"
