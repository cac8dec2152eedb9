# One level's netlist for flat timing, and for a level that is not yet routed, parasitics estimated from
# its placement

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# Fill and decap cells carry no timing
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)

if {[info exists ::env(ESTIMATED_SPEF)]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(ESTIMATED_SPEF)
}
