# Timing of one mode at the slow corner, from a stage's DEF: wires estimated from the placement, or the
# extracted ones once routed
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
if {$stage eq "route"} {
  read_def $::env(RESULTS_DIR)/final.def
} else {
  read_def $::env(RESULTS_DIR)/$stage.def
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Once the tree is built, clocks are propagated and the port budgets count from the registers' mean arrival
set mode $::env(MODE)
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc constraints/$::env(DESIGN_NAME)/$mode.sdc
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "route"} {
  read_spef $::env(RESULTS_DIR)/final.spef
} else {
  estimate_parasitics -placement
}

puts [format "mode %s setup %.3f tns %.3f hold %.3f" $mode [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay min -format end -group_path_count 5
