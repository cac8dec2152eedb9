# gatesyn script for one level; the Makefile passes the settings in the environment
set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

set_thread_count $::env(THREADS)

# Libraries: standard cells first, since the first sets the units, then macros
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
set_dont_use $::env(DONT_USE_CELLS)

# Registers stay as written, each with its own polarity, so that sign-off's register pairing holds
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources in list order, package first
set sources {}
foreach line [split [string trim [read [set list [open $::env(RTL_LIST)]]]] \n] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $list
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$sources
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize

report_results > $results/synth_results.txt
report_cell_usage -flat > $results/synth_cells.txt
report_checks -path_count 20 > $results/synth_paths.txt
write_netlist $results/synth.v
