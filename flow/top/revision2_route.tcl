# Revision 2: routing of the changed nets alone, with every other wire held where it is

# The router moves neighbouring wires and clock trunks of a routed database even when they are fixed or
# dont_touch. This session therefore reads the patched layout from DEF, turns every other routed net into a
# special net with its own shapes as special wires, which the router keeps as they are, and routes the changed
# nets. Only their wires and the fill are taken from here into the revision's layout (scripts/def_splice.py).
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set changed [split [string trim [read [set file [open $::env(ROUTE_LIST)]]]] \n]
close $file

# Held nets
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [$net getName] in $changed} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "revision 2: $held nets held as $shapes special shapes, [llength $changed] nets to route"

# Global route of the changed nets, on the layers that the revision may change
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal Metal1-$top_layer
global_route -guide_file $::env(RESULTS_DIR)/revision2.guide -congestion_report_file $::env(REPORTS_DIR)/revision2_congestion.rpt \
  -allow_congestion -verbose

# Fill out of the new routes' way
# Fill on the routing layers is removed wherever a guide of a changed net lies within the fill rules' 0.6 um
# spacing, and the router then sees only the held wires. The last step fills those places again.
set guide_boxes {}
set file [open $::env(RESULTS_DIR)/revision2.guide]
foreach line [split [read $file] \n] {
  if {[llength $line] == 5} {
    lassign $line x0 y0 x1 y1 layer
    dict lappend guide_boxes $layer [list $x0 $y0 $x1 $y1]
  }
}
close $file

set margin [ord::microns_to_dbu 0.6]
set removed {}
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {![dict exists $guide_boxes $layer]} {
    continue
  }
  set box [$fill getRect]
  foreach guide [dict get $guide_boxes $layer] {
    lassign $guide x0 y0 x1 y1
    if {[$box xMin] < $x1 + $margin && [$box xMax] > $x0 - $margin &&
        [$box yMin] < $y1 + $margin && [$box yMax] > $y0 - $margin} {
      lappend removed [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbFill_destroy $fill
      break
    }
  }
}
puts "revision 2: [llength $removed] fill shapes removed along the guides"
set file [open $::env(RESULTS_DIR)/fill_removed.txt w]
puts $file [join $removed \n]
close $file

# Detailed route
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
  -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1

set drc [open $::env(REPORTS_DIR)/route_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
if {$violations > 0} {
  error "revision 2: the router left $violations violations, see $::env(REPORTS_DIR)/route_drc.rpt"
}

# The held nets go back to plain nets without wires: the DEF is read only for the changed nets and the fill
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}
write_def $::env(ROUTED_DEF)
