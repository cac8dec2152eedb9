# A small placed block with spare clusters, then each fault that the stages' spare check must catch

foreach file [list $::env(TECH_LEF) $::env(SC_LEF)] {
  read_lef $file
}
read_liberty $::env(LIB_FILE)
read_verilog $::env(NETLIST_FILE)
link_design small
initialize_floorplan -site CoreSite -die_area {0 0 400 300} -core_area {9.6 7.56 390.24 291.06}
set block [ord::get_db_block]
set x 20000
foreach inst [$block getInsts] {
  $inst setLocation $x 7560
  $inst setPlacementStatus PLACED
  incr x 20160
}

source flow/common.tcl
source flow/spares.tcl
place_spares $block
check_spares $block place

# Unloaded buffers go, but never a spare
remove_unloaded_buffers $block
check_spares $block cleanup

proc expect_fault {block name} {
  if {[catch {check_spares $block $name} message]} {
    puts "caught $name: $message"
  } else {
    puts "missed $name"
  }
}

set inst [$block findInst spare_0_nand2_0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 480}] $y
expect_fault $block moved
$inst setLocation $x $y
$inst setPlacementStatus FIRM
check_spares $block restored

set inst [$block findInst spare_1_buf_0]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
expect_fault $block resized
$inst swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
$inst setDoNotTouch 1
check_spares $block restored

# The database refuses to take a pin off an untouchable net as well
set inst [$block findInst spare_2_xor2_0]
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy $inst
expect_fault $block removed
