# Hand-off constraints of one mode from the routed partition, and with the functional mode its netlist
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/route.odb
read_spef $::env(SPEF_FILE)

# The mode's constraints as the built tree gives them: port budgets from the registers' mean clock arrival
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$mode.sdc

# Netlist without the filler cells, which have no signal pins; antenna diodes stay, since they load their nets
if {[info exists ::env(NETLIST_FILE)]} {
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(NETLIST_FILE)
}
