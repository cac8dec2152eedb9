# Mode rounds on the placed partition, with and without the clearing of case analysis. Shift read straight
# over func keeps func's macro pins held, which the check must fail, and read_mode must pass every round.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/place.odb
source flow/common.tcl
set design $::env(DESIGN_NAME)

# Without clearing
read_sdc constraints/$design/func.sdc
read_sdc constraints/$design/shift.sdc
if {![catch {check_mode_cases shift leftovers_uncleared} message]} {
  error "shift read over func passed the check"
}
if {![string match "mode shift: case analysis differs*" $message]} {
  error "shift read over func failed for another reason: $message"
}
puts "uncleared: $message"

# With read_mode, through the partition's rounds and back
foreach mode {func shift func mbist func capture} {
  read_mode $mode leftovers_cleared
}
puts "cleared: every round as recorded"
