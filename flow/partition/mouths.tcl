# Buffers at the mouths of the lane channels
# The router can hardly cross a macro upright, so a net whose pins stand in two channels of the macro
# column, or in a channel and beside another, goes round the macros' ends. Each channel that such a net
# reaches from outside gets a buffer of its own just east of its mouth, so that the net's trunk runs
# beside the column. Clock nets are left to the tree.

# Macro outlines ({lx ly ux uy} in database units), from south to north
proc macro_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort -integer -index 1 $boxes]
}

# Channels between the macros of each lane pair, in the same form and order
proc lane_channels {block} {
  set boxes [macro_boxes $block]
  set channels {}
  for {set pair 0} {$pair < [llength $boxes] / 2} {incr pair} {
    lassign [lindex $boxes [expr {2 * $pair}]] lx -> ux ly
    set uy [lindex $boxes [expr {2 * $pair + 1}] 1]
    lappend channels [list $lx $ly $ux $uy]
  }
  return $channels
}

# The channel that holds a pin, with the macros' pins on its edges, or -1
proc pin_channel {iterm channels} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [ord::microns_to_dbu 1.0]
  set index 0
  foreach channel $channels {
    lassign $channel lx ly ux uy
    if {$x >= $lx && $x < $ux && $y >= $ly - $edge && $y <= $uy + $edge} {
      return $index
    }
    incr index
  }
  return -1
}

proc buffer_at_mouths {block} {
  set channels [lane_channels $block]
  set mouth_x [ord::dbu_to_microns [expr {[lindex $channels 0 2] + [ord::microns_to_dbu 4.0]}]]
  set clock_pins {CLK A_CLK A_BIST_CLK}
  set buffers 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver_channel -1
    set loads {}
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in $clock_pins} {
        set clock 1
        break
      }
      set channel [pin_channel $iterm $channels]
      if {[$iterm isOutputSignal]} {
        set driver_channel $channel
      } elseif {$channel >= 0} {
        dict lappend loads $channel $iterm
      }
    }
    if {$clock} {
      continue
    }
    dict unset loads $driver_channel
    if {[dict size $loads] == 0 || ($driver_channel < 0 && [dict size $loads] == 1)} {
      continue
    }
    dict for {channel iterms} $loads {
      lassign [lindex $channels $channel] -> ly -> uy
      set mouth_y [ord::dbu_to_microns [expr {($ly + $uy) / 2}]]
      set pins [lmap iterm $iterms {sta::db_to_sta_pin $iterm}]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $mouth_x $mouth_y] \
        -buffer_name mouth_buffer -net_name mouth_net
      incr buffers
    }
  }
  puts "$buffers buffers at the channels' mouths"
}
