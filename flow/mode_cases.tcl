# Case analysis that one mode's constraints set alone, in a session of its own, appended to the level's
# record (RECORD), which the clock tree and route stages hold their mode rounds to
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/place.odb
source flow/common.tcl

set mode $::env(MODE)
read_sdc constraints/$::env(DESIGN_NAME)/$mode.sdc
set cases [case_analysis]
set record [open $::env(RECORD) a]
foreach case $cases {
  puts $record [list $mode {*}$case]
}
puts $record [list $mode count [llength $cases]]
close $record
puts "mode $mode: [llength $cases] pins and ports under case analysis"
