# Placed timing of one mode at the slow corner, from the placed DEF with wires estimated from placement
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(RESULTS_DIR)/place.def
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(MODE)
read_sdc constraints/$::env(DESIGN_NAME)/$mode.sdc
estimate_parasitics -placement

puts [format "mode %s setup %.3f tns %.3f hold %.3f" $mode [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay min -format end -group_path_count 5
