# Picture of revision 2's change: the area of the spare cells that it uses, with the nets that it routed again
# drawn over the held layout (power grid left out)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The area: every cell that the change's record names, grown by MARGIN um
set file [open $::env(CHANGE_RECORD)]
set x0 {}
foreach line [split [read $file] \n] {
  if {[lindex $line 0] ne "cell"} {
    continue
  }
  set inst [$block findInst [lindex $line 1]]
  if {$inst eq "NULL"} {
    error "revision 2 picture: cell [lindex $line 1] of the record not found"
  }
  set box [$inst getBBox]
  if {$x0 eq {}} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  }
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
close $file
if {$x0 eq {}} {
  error "revision 2 picture: no cell in $::env(CHANGE_RECORD)"
}
set margin [expr {$::env(MARGIN) * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
  [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]

set file [open $::env(ROUTE_LIST)]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
  select -type Net -name $name -highlight 0
}
puts "revision 2 picture: area [join $area { }] um, [llength $names] nets highlighted"
# Layer shapes, held wires and fill are left out, so that only the cell outlines and the rerouted nets show
set hidden {}
foreach control {{Layers/*} {Nets/Signal} {Nets/Clock} {Nets/Reset} {Nets/Tie off} {Nets/Scan} {Nets/Analog} {Misc/Fills}
    {Shape Types/Fills} {Layers/Fill}} {
  if {![catch {gui::set_display_controls $control visible false}]} {
    lappend hidden $control
  }
}
puts "revision 2 picture: hidden [join $hidden {, }]"
save_image -area $area -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  $::env(IMAGE_FILE)
