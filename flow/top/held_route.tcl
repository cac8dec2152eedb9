# Metal change: routing of the changed nets alone, with every other wire held where it is

# The router moves neighbouring wires and clock trunks of a routed database even when they are fixed or
# dont_touch. This session therefore reads the patched layout from DEF, turns every other routed net into a
# special net with its own shapes as special wires, which the router keeps as they are, and routes the changed
# nets. Only their wires and the fill are taken from here into the changed layout (scripts/eco_def.py splice).
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set changed [split [string trim [read [set file [open $::env(ROUTE_LIST)]]]] \n]
close $file

# Held nets
# A special net keeps only the layers' own spacing, so the clock tree's non-default rule (wider spacing) is
# lost with it. Each wire of a net with that rule is therefore also drawn as a routing obstruction, grown by the
# rule's spacing less the layer's, on the layers above Metal1 that the change may use: the router keeps the
# layer's spacing from the obstruction and so the rule's from the wire. On Metal1 the clock wires are short pin
# stubs, and a grown stub would cover the pins of neighbouring cells that the changed nets reach. The
# obstructions stay in this session. scripts/ndr_clearance.py checks the result on every layer.
set top_layer $::env(TOP_LAYER)
set route_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 1} {
    lappend route_layers [$layer getName]
  }
  if {[$layer getName] eq $top_layer} {
    break
  }
}
set held 0
set shapes 0
set keepouts {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [$net getName] in $changed} {
    continue
  }
  set rule [$net getNonDefaultRule]
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {$rule ne "NULL" && ![$shape isVia] && [[$shape getTechLayer] getName] in $route_layers} {
      set layer [$shape getTechLayer]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        set grow [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
        if {$grow > 0} {
          lappend keepouts [odb::dbObstruction_create $block $layer [expr {[$shape xMin] - $grow}] \
            [expr {[$shape yMin] - $grow}] [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}]]
        }
      }
    }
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
puts "metal change: $held nets held as $shapes special shapes, [llength $keepouts] obstructions for the clock rule's spacing,\
  [llength $changed] nets to route"

# Global route of the changed nets, on the layers that the change may use
set_routing_layers -signal Metal1-$top_layer
global_route -guide_file $::env(RESULTS_DIR)/change.guide -congestion_report_file $::env(REPORTS_DIR)/change_congestion.rpt \
  -allow_congestion -verbose

# Fill out of the new routes' way
# Fill on the routing layers is removed wherever a guide of a changed net lies within the fill rules' 0.6 um
# spacing, and the router then sees only the held wires. The last step fills those places again.
set guide_boxes {}
set file [open $::env(RESULTS_DIR)/change.guide]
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
puts "metal change: [llength $removed] fill shapes removed along the guides"
set file [open $::env(RESULTS_DIR)/fill_removed.txt w]
puts $file [join $removed \n]
close $file

# Detailed route
# The router's report also lists every place where a held wire meets or nears one of the obstructions above.
# Those involve no changed net, since held wires do not move, and are set aside. Every other violation is
# written to route_drc.rpt, which the route checks read, and fails the stage.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
  -output_drc $::env(REPORTS_DIR)/route_drc_all.rpt -verbose 1

set drc [open $::env(REPORTS_DIR)/route_drc_all.rpt]
set text [read $drc]
close $drc
set kept {}
set aside 0
set entries [regexp -all -inline -indices {violation type:[^\n]*\n} $text]
set starts {}
foreach range $entries {
  lappend starts [lindex $range 0]
}
lappend starts [string length $text]
for {set index 0} {$index < [llength $entries]} {incr index} {
  set entry [string range $text [lindex $starts $index] [expr {[lindex $starts [expr {$index + 1}]] - 1}]]
  if {![regexp {srcs:([^\n]*)} $entry -> sources]} {
    error "metal change: a violation without its sources in route_drc_all.rpt: [string trim $entry]"
  }
  set obstruction [string match *obstruction:* $sources]
  set touches 0
  foreach source $sources {
    if {[string match net:* $source] && [string range $source 4 end] in $changed} {
      set touches 1
    }
  }
  if {$obstruction && !$touches} {
    incr aside
  } else {
    lappend kept $entry
  }
}
set drc [open $::env(REPORTS_DIR)/route_drc.rpt w]
puts -nonewline $drc [join $kept ""]
close $drc
puts "metal change: the router reports [llength $entries] violations, $aside of them between held wires and the\
  clock rule's obstructions alone (set aside), [llength $kept] others"
if {[llength $kept] > 0} {
  error "metal change: the router left [llength $kept] violations, see $::env(REPORTS_DIR)/route_drc.rpt"
}

# The held nets go back to plain nets without wires, and the obstructions go: the DEF is read only for the
# changed nets and the fill
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}
write_def $::env(ROUTED_DEF)
