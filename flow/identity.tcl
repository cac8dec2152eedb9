# Identity bits beside their partners
# The IDCODE's version and manufacturer bits and the ID register's low half each come from a tie cell of their
# own. Each goes onto the legal sites nearest its global placement, with a tie cell of the other value on the
# sites next to it, so that a new value moves the bit's wire from one cell to the other in Metal1, Metal2 and
# their vias alone. Both are FIRM, so that no later legalization moves them, and dont_touch, so that no repair
# sizes or removes them or buffers the bit's net.
set identity_pattern {^u_(?:tap|registers)\.(idcode_version|idcode_manufacturer|block_id)\\?\[(\d+)\\?\]\.u_bit\.tie_(high|low)\.u_cell$}
set identity_ties {}
foreach inst [$block getInsts] {
  if {[regexp $identity_pattern [$inst getName]]} {
    lappend identity_ties [list [$inst getName] $inst]
  }
}
set identity_ties [lmap entry [lsort -dictionary -index 0 $identity_ties] {lindex $entry 1}]

# 4 version, 11 manufacturer and 16 ID bits
if {[llength $identity_ties] != 31} {
  error "expected 31 identity tie cells, found [llength $identity_ties]"
}

# Sites already taken by fixed cells, a list of spans for each row
set identity_rows [$block getRows]
set identity_taken [dict create]
proc identity_take {row_index x_min x_max} {
  global identity_taken
  dict lappend identity_taken $row_index [list $x_min $x_max]
}
proc identity_free {row_index x_min x_max} {
  global identity_taken
  if {![dict exists $identity_taken $row_index]} {
    return 1
  }
  foreach span [dict get $identity_taken $row_index] {
    if {$x_min < [lindex $span 1] && [lindex $span 0] < $x_max} {
      return 0
    }
  }
  return 1
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set row_index 0
  foreach row $identity_rows {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      identity_take $row_index [$box xMin] [$box xMax]
    }
    incr row_index
  }
}

set identity_reach [ord::microns_to_dbu 20.0]
foreach tie $identity_ties {
  regexp $identity_pattern [$tie getName] -> field bit value
  set partner_master [$db findMaster [expr {$value eq "high" ? "sg13g2_tielo" : "sg13g2_tiehi"}]]
  set width [[$tie getMaster] getWidth]
  set box [$tie getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Nearest free pair of cell widths, in the rows within reach
  set best {}
  set row_index -1
  foreach row $identity_rows {
    incr row_index
    set row_box [$row getBBox]
    set distance_y [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $centre_y)}]
    if {$distance_y > $identity_reach} {
      continue
    }
    set site [[$row getSite] getWidth]
    set start [expr {[$row_box xMin] + round(double($centre_x - $width - [$row_box xMin]) / $site) * $site}]
    for {set step 0} {$step * $site <= $identity_reach} {incr step} {
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$x < [$row_box xMin] || $x + 2 * $width > [$row_box xMax] || ![identity_free $row_index $x [expr {$x + 2 * $width}]]} {
          continue
        }
        set cost [expr {abs($x + $width - $centre_x) + $distance_y}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row_index $x]
        }
      }
      if {$best ne "" && [lindex $best 0] < $step * $site} {
        break
      }
    }
  }
  if {$best eq ""} {
    error "[$tie getName]: no two free cell widths within 20 um"
  }
  lassign $best cost row_index x
  set row [lindex $identity_rows $row_index]
  set y [[$row getBBox] yMin]

  set partner [odb::dbInst_create $block $partner_master "identity_partner_${field}_$bit"]

  # The partner drives a net of its own with no load, so that a metal change which flips the bit reconnects
  # nets alone and adds no net or cell
  set partner_net [odb::dbNet_create $block "[$partner getName]_open"]
  foreach iterm [$partner getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $partner_net
    }
  }
  $partner_net setDoNotTouch 1

  foreach inst [list $tie $partner] place_x [list $x [expr {$x + $width}]] {
    $inst setOrient [$row getOrient]
    $inst setLocation $place_x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  identity_take $row_index $x [expr {$x + 2 * $width}]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  puts [format "identity %s %s (%s) at (%.2f, %.2f), %s beside it, %.2f um from its place" $field $bit $value \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$partner getName] [ord::dbu_to_microns $cost]]
}
