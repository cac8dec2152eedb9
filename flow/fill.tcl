# Metal fill of a routed level

# The kit's fill rules (MFil.a1, MFil.a2, MFil.b, MFil.c and their TopMetal equivalents) in
# flow/fill_rules.json: shapes from 4 x 5 um down to 1 x 1 um in whole microns, largest first and long side
# along the layer's direction, 0.6 um apart and 0.42 um from other metal. Each size fills what the larger
# ones left, so the in-between sizes take the gaps of 1.5 to 4 um between wires that the 4, 2 and 1 um
# shapes alone left partly empty. 5 um squares came out lower on Metal2 and Metal3 than 4 x 5 um first.

# Fill keeps this distance from a clock wire on its own layer, about four tracks, so that the clock wires see
# fill only beyond their usual neighbours. On the layers directly above and below, fill
# keeps the rules' 0.42 um from the wire's outline, so that no fill lies over or under a clock wire.
set ::fill_clock_space 2.0
set ::fill_clock_neighbour_space 0.42

# The fill step reads no port pins, so fill is also kept this far from them, the rules' largest spacing to
# other metal (TopMetal1 and TopMetal2)
set ::fill_pin_space 3.0

# Rectangles in bins of this size, in microns, to find the keep-outs near a fill shape
set ::fill_bin 20.0

# Density fill with the kit's rules over the core, kept to the layers named. Instances' pins and obstructions
# are kept out by the rules' spacing, so on Metal1 to Metal5 a partition's copy at the top is filled only by
# the partition itself.
proc metal_fill {block layers} {
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }

  # The keep-outs are drawn as wires of a temporary net before the fill is placed and taken away after, so
  # that the fill is fitted around them. Cutting whole shapes out afterwards left Metal2 and Metal3 up to
  # 4 um gaps beside every clock wire.
  set keepout [keepout_net $block flow/fill_rules.json]
  density_fill -rules flow/fill_rules.json
  odb::dbNet_destroy $keepout

  set dropped 0
  foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] ni $layers} {
      odb::dbFill_destroy $fill
      incr dropped
    }
  }
  puts "metal fill: $dropped shapes on other layers removed"

  set bins {}
  clock_keepouts $block $::fill_clock_space $::fill_clock_neighbour_space bins
  pin_keepouts $block $::fill_pin_space bins
  clear_fill $block $bins
  summary_report route_fill.txt [fill_report $block]
}

# Each layer's space_to_non_fill from the rules, in database units
proc rule_spaces {rules} {
  set file [open $rules]
  set text [read $file]
  close $file
  set spaces {}
  set start 0
  while {[regexp -start $start -indices {"name": "([^"]+)"} $text match name]} {
    set start [lindex $match 1]
    regexp -start $start {"space_to_non_fill": ([0-9.]+)} $text -> space
    dict set spaces [string range $text {*}$name] [ord::microns_to_dbu $space]
  }
  return $spaces
}

# Routing levels of a wire shape (a via's two layers) and of the layers directly below and above it
proc shape_levels {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set bottom [[$via getBottomLayer] getRoutingLevel]
    return [list [list $bottom [expr {$bottom + 1}]] [list [expr {$bottom - 1}] [expr {$bottom + 2}]]]
  }
  set level [[$shape getTechLayer] getRoutingLevel]
  return [list [list $level] [list [expr {$level - 1}] [expr {$level + 1}]]]
}

# A net of the clock and pin keep-outs, less the rules' own spacing, for the fill to keep clear of
proc keepout_net {block rules} {
  set spaces [rule_spaces $rules]
  set tech [[$block getDataBase] getTech]
  set net [odb::dbNet_create $block fill_keepout]
  set swire [odb::dbSWire_create $net ROUTED]
  set boxes 0

  set draw {{level x0 y0 x1 y1 grow} {
    upvar tech tech spaces spaces swire swire boxes boxes
    set layer [$tech findRoutingLayer $level]
    if {$layer eq "NULL" || ![dict exists $spaces [$layer getName]]} {
      return
    }
    set grow [expr {max($grow - [dict get $spaces [$layer getName]], 0)}]
    odb::dbSBox_create $swire $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] \
      [expr {$y1 + $grow}] NONE
    incr boxes
  }}

  set grow [ord::microns_to_dbu $::fill_clock_space]
  set neighbour_grow [ord::microns_to_dbu $::fill_clock_neighbour_space]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach clock [$block getNets] {
    if {[$clock getSigType] ne "CLOCK" || [$clock getWire] eq "NULL"} {
      continue
    }
    $iterator begin [$clock getWire]
    while {[$iterator next $shape]} {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      lassign [shape_levels $shape] levels neighbours
      foreach level $levels {
        apply $draw $level {*}$box $grow
      }
      foreach level $neighbours {
        apply $draw $level {*}$box $neighbour_grow
      }
    }
  }

  set grow [ord::microns_to_dbu $::fill_pin_space]
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
          apply $draw [$layer getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $grow
        }
      }
    }
  }
  puts "metal fill: $boxes keep-out shapes drawn before the fill"
  return $net
}

# A rectangle, grown by a distance, into the bins of each routing level given
proc add_keepout {binsVar levels x0 y0 x1 y1 grow} {
  upvar $binsVar bins
  set bin [ord::microns_to_dbu $::fill_bin]
  set box [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
  lassign $box x0 y0 x1 y1
  foreach level $levels {
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend bins "$level $i $j" $box
      }
    }
  }
}

# Clock wires, on their own layer and its neighbours
proc clock_keepouts {block space neighbour_space binsVar} {
  upvar $binsVar bins
  set grow [ord::microns_to_dbu $space]
  set neighbour_grow [ord::microns_to_dbu $neighbour_space]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    incr nets
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      lassign [shape_levels $shape] levels neighbours
      add_keepout bins $levels [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $grow
      add_keepout bins $neighbours [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $neighbour_grow
    }
  }
  puts "metal fill: $nets clock nets kept [format %.1f $space] um clear, [format %.2f $neighbour_space] um on the layers beside"
}

# Port pins, on their own layer
proc pin_keepouts {block space binsVar} {
  upvar $binsVar bins
  set grow [ord::microns_to_dbu $space]
  set pins 0
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
          add_keepout bins [$layer getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $grow
          incr pins
        }
      }
    }
  }
  puts "metal fill: $pins port pin shapes kept [format %.1f $space] um clear"
}

# Fill shapes that overlap a keep-out go
proc clear_fill {block bins} {
  set bin [ord::microns_to_dbu $::fill_bin]
  set removed 0
  foreach fill [$block getFills] {
    set level [[$fill getTechLayer] getRoutingLevel]
    set rect [$fill getRect]
    set x0 [$rect xMin]
    set y0 [$rect yMin]
    set x1 [$rect xMax]
    set y1 [$rect yMax]
    set hit 0
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin && !$hit} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin && !$hit} {incr j} {
        if {![dict exists $bins "$level $i $j"]} {
          continue
        }
        foreach box [dict get $bins "$level $i $j"] {
          lassign $box bx0 by0 bx1 by1
          if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      odb::dbFill_destroy $fill
      incr removed
    }
  }
  puts "metal fill: $removed shapes in keep-outs removed"
}

# Fill shapes and their share of the die, a line a layer
proc fill_report {block} {
  set die [$block getDieArea]
  set die_area [expr {double([$die dx]) * [$die dy]}]
  set counts {}
  set areas {}
  foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    dict incr counts $layer
    if {![dict exists $areas $layer]} {
      dict set areas $layer 0.0
    }
    dict set areas $layer [expr {[dict get $areas $layer] + double([$rect dx]) * [$rect dy]}]
  }
  set lines [list [format "%-10s %8s %8s" layer shapes "share %"]]
  foreach layer [lsort -dictionary [dict keys $counts]] {
    lappend lines [format "%-10s %8d %8.2f" $layer [dict get $counts $layer] \
      [expr {100.0 * [dict get $areas $layer] / $die_area}]]
  }
  return [join $lines \n]
}
