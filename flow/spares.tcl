# Spare-cell clusters, placed after global placement and held by every later stage

# Cells of a cluster in its two rows, as function and master. Inputs tie low, but those of the NAND2 and
# AND-OR-invert gates tie high. A tie cell may drive eight inputs (the kit's default_max_fanout), so each
# row has a tie-low cell of its own, and the one tie-high cell serves the seven high inputs.
set spare_rows {
  {{tiehi sg13g2_tiehi} {nand2 sg13g2_nand2_1} {nand2 sg13g2_nand2_1} {aoi21 sg13g2_a21oi_1}
   {nor2 sg13g2_nor2_1} {nor2 sg13g2_nor2_1} {oai21 sg13g2_o21ai_1} {inv sg13g2_inv_1} {tielo sg13g2_tielo}}
  {{inv sg13g2_inv_1} {buf sg13g2_buf_1} {buf sg13g2_buf_1} {mux2 sg13g2_mux2_1} {xor2 sg13g2_xor2_1}
   {tielo sg13g2_tielo}}
}
set spare_high_inputs {nand2 aoi21}
set spare_tie_fanout 8

proc spare_record_file {} {
  return $::env(REPORTS_DIR)/spares.txt
}

proc box_overlap {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  set dx [expr {min($aux, $bux) - max($alx, $blx)}]
  set dy [expr {min($auy, $buy) - max($aly, $bly)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# Standard-cell area as rectangles: the rows are cut into slabs at every row end, each slab's rows into
# runs of touching rows, and runs of equal height side by side are joined. A slab too small for a cluster
# of its own (under a quarter of a grid square) is left to its neighbours' clusters.
proc row_rectangles {block pitch} {
  set rows {}
  set edges {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend edges [$box xMin] [$box xMax]
  }
  set edges [lsort -integer -unique $edges]
  set rectangles {}
  foreach lx [lrange $edges 0 end-1] ux [lrange $edges 1 end] {
    set spans {}
    foreach row $rows {
      if {[lindex $row 0] <= $lx && [lindex $row 2] >= $ux} {
        lappend spans [list [lindex $row 1] [lindex $row 3]]
      }
    }
    set run {}
    foreach span [lsort -integer -index 0 $spans] {
      if {$run ne {} && [lindex $span 0] == [lindex $run 1]} {
        lset run 1 [lindex $span 1]
      } else {
        if {$run ne {}} {
          lappend rectangles [list $lx [lindex $run 0] $ux [lindex $run 1]]
        }
        set run $span
      }
    }
    if {$run ne {}} {
      lappend rectangles [list $lx [lindex $run 0] $ux [lindex $run 1]]
    }
  }

  set joined {}
  foreach rectangle [lsort -integer -index 0 $rectangles] {
    set index [lsearch -exact [lmap other $joined {
      expr {[lindex $other 2] == [lindex $rectangle 0] && [lindex $other 1] == [lindex $rectangle 1] &&
            [lindex $other 3] == [lindex $rectangle 3]}
    }] 1]
    if {$index >= 0} {
      lset joined $index 2 [lindex $rectangle 2]
    } else {
      lappend joined $rectangle
    }
  }
  set square [expr {double($pitch) * $pitch}]
  return [lmap rectangle $joined {
    lassign $rectangle lx ly ux uy
    if {double($ux - $lx) * ($uy - $ly) < $square / 4} continue
    set rectangle
  }]
}

# Grid points: each rectangle is split into cells of about the pitch, a point at each cell's centre
proc spare_grid {block pitch} {
  set points {}
  foreach rectangle [row_rectangles $block $pitch] {
    lassign $rectangle lx ly ux uy
    set columns [expr {max(1, round(double($ux - $lx) / $pitch))}]
    set lines [expr {max(1, round(double($uy - $ly) / $pitch))}]
    for {set line 0} {$line < $lines} {incr line} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend points [list [expr {$lx + round(($column + 0.5) * ($ux - $lx) / $columns)}] \
          [expr {$ly + round(($line + 0.5) * ($uy - $ly) / $lines)}]]
      }
    }
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $points]]
}

# Placed cells by 20 um bin, for the overlap of a candidate place
proc cell_bins {block bin} {
  set bins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend bins "$x $y" $entry
      }
    }
  }
  return $bins
}

proc placed_overlap {bins bin box} {
  lassign $box lx ly ux uy
  set area 0.0
  set seen {}
  for {set x [expr {$lx / $bin}]} {$x <= $ux / $bin} {incr x} {
    for {set y [expr {$ly / $bin}]} {$y <= $uy / $bin} {incr y} {
      if {![dict exists $bins "$x $y"]} continue
      foreach cell [dict get $bins "$x $y"] {
        if {![dict exists $seen $cell]} {
          dict set seen $cell 1
          set area [expr {$area + [box_overlap $box $cell]}]
        }
      }
    }
  }
  return $area
}

# Free x spans of a pair of touching rows, away from blockages, fixed cells and other clusters
proc pair_spans {lower upper obstacles} {
  set ly [lindex $lower 1]
  set uy [lindex $upper 3]
  set spans [list [list [expr {max([lindex $lower 0], [lindex $upper 0])}] [expr {min([lindex $lower 2], [lindex $upper 2])}]]]
  foreach obstacle $obstacles {
    lassign $obstacle olx oly oux ouy
    if {$ouy <= $ly || $oly >= $uy} continue
    set cut {}
    foreach span $spans {
      lassign $span start end
      if {$oux <= $start || $olx >= $end} {
        lappend cut $span
        continue
      }
      if {$olx > $start} {
        lappend cut [list $start $olx]
      }
      if {$oux < $end} {
        lappend cut [list $oux $end]
      }
    }
    set spans $cut
  }
  return $spans
}

# Clusters at the grid points, each in the two touching rows nearest its point. A place costs its distance
# from the point and the length of placed cells that it covers, since detailed placement must move them.
proc place_spares {block {pitch_um 150.0}} {
  global spare_rows spare_high_inputs spare_tie_fanout
  set db [ord::get_db]
  set pitch [ord::microns_to_dbu $pitch_um]
  set bin [ord::microns_to_dbu 20.0]
  set bins [cell_bins $block $bin]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
      [lindex [$row getOrigin] 0] [[$row getSite] getWidth]]
  }
  set rows [lsort -integer -index 1 $rows]
  set height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]
  set pairs {}
  foreach lower $rows {
    foreach upper $rows {
      if {[lindex $upper 1] == [lindex $lower 3] && [lindex $upper 0] < [lindex $lower 2] &&
          [lindex $upper 2] > [lindex $lower 0]} {
        lappend pairs [list $lower $upper]
      }
    }
  }

  set obstacles {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set width 0
  foreach cells $spare_rows {
    set row_width 0
    foreach cell $cells {
      incr row_width [[$db findMaster [lindex $cell 1]] getWidth]
    }
    set width [expr {max($width, $row_width)}]
  }
  set site [lindex $rows 0 6]
  set gap [expr {2 * $site}]

  set clusters 0
  set cells 0
  set area 0.0
  foreach point [spare_grid $block $pitch] {
    lassign $point grid_x grid_y
    set best {}
    set best_cost 1e30
    foreach pair $pairs {
      lassign $pair lower upper
      set pair_y [lindex $lower 3]
      if {abs($pair_y - $grid_y) > $pitch / 2} continue
      set origin [lindex $lower 5]
      foreach span [pair_spans $lower $upper $obstacles] {
        lassign $span start end
        set first [expr {$origin + ($start - $origin + $site - 1) / $site * $site}]
        set last [expr {$origin + ($end - $width - $origin) / $site * $site}]
        if {$last < $first} continue
        set nearest [expr {$grid_x - $width / 2}]
        set nearest [expr {$origin + ($nearest - $origin) / $site * $site}]
        foreach offset {0 -10 10 -20 20} {
          set x [expr {min($last, max($first, $nearest + $offset * $site))}]
          set box [list $x [lindex $lower 1] [expr {$x + $width}] [lindex $upper 3]]
          set cost [expr {abs($x + $width / 2 - $grid_x) + abs($pair_y - $grid_y) +
                          [placed_overlap $bins $bin $box] / $height}]
          if {abs($x + $width / 2 - $grid_x) <= $pitch / 2 && $cost < $best_cost} {
            set best_cost $cost
            set best [list $x $lower $upper]
          }
        }
      }
    }
    if {$best eq {}} {
      puts [format "spares: no room near (%.1f, %.1f), grid point left out" [ord::dbu_to_microns $grid_x] \
        [ord::dbu_to_microns $grid_y]]
      continue
    }

    # Cells side by side from the cluster's west end in each row
    lassign $best cluster_x lower upper
    set prefix spare_$clusters
    set counts {}
    set placed {}
    foreach cells_in_row $spare_rows row [list $lower $upper] {
      set x $cluster_x
      set row_cells {}
      foreach cell $cells_in_row {
        lassign $cell function master_name
        set number [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
        dict set counts $function [expr {$number + 1}]
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_${function}_$number]
        $inst setOrient [lindex $row 4]
        $inst setLocation $x [lindex $row 1]
        $inst setPlacementStatus FIRM
        lappend row_cells [list $function $inst]
        incr x [$master getWidth]
        incr cells
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      }
      lappend placed $row_cells
    }
    lappend obstacles [list [expr {$cluster_x - $gap}] [lindex $lower 1] [expr {$cluster_x + $width + $gap}] \
      [lindex $upper 3]]

    # Each input to its own row's tie cell of that level, else to the cluster's
    set ties {}
    set tie_nets {}
    foreach row_cells $placed {
      set row_ties {}
      foreach cell $row_cells {
        lassign $cell function inst
        if {$function in {tiehi tielo}} {
          set net [odb::dbNet_create $block "[$inst getName]_net"]
          lappend tie_nets $net
          [lindex [lmap iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set iterm
          }] 0] connect $net
          dict set row_ties $function $net
          if {![dict exists $ties $function]} {
            dict set ties $function $net
          }
        }
      }
      foreach cell $row_cells {
        lassign $cell function inst
        if {$function in {tiehi tielo}} continue
        set tie [expr {$function in $spare_high_inputs ? "tiehi" : "tielo"}]
        set net [expr {[dict exists $row_ties $tie] ? [dict get $row_ties $tie] : [dict get $ties $tie]}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
          }
        }
      }
    }
    foreach net $tie_nets {
      if {[llength [$net getITerms]] > $spare_tie_fanout + 1} {
        error "[$net getName] drives [expr {[llength [$net getITerms]] - 1}] spare inputs, over $spare_tie_fanout"
      }
    }

    # Untouchable once wired, since the database then refuses every connection to them
    foreach row_cells $placed {
      foreach cell $row_cells {
        [lindex $cell 1] setDoNotTouch 1
      }
    }
    foreach net $tie_nets {
      $net setDoNotTouch 1
    }
    incr clusters
  }

  global_connect
  write_spare_record $block
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  puts [format "spares: %d clusters, %d cells, %.0f um2, %.2f%% of the core" $clusters $cells $area \
    [expr {100.0 * $area / $core_area}]]
}

# Record of every spare: name, master, place in database units, orientation, and each input's net
proc spare_lines {block} {
  set lines {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set line [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend line "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
      }
    }
    lappend lines $line
  }
  return [lsort -dictionary -index 0 $lines]
}

proc write_spare_record {block} {
  set record [open [spare_record_file] w]
  puts $record "# spare cells as placed: name master x y (database units) orientation inputs"
  foreach line [spare_lines $block] {
    puts $record [join $line " "]
  }
  close $record
}

# A stage ends with every spare as placed: none missing, moved, resized, freed or rewired, and no new one
proc check_spares {block stage} {
  set record [open [spare_record_file]]
  set expected {}
  while {[gets $record line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    dict set expected [lindex $line 0] $line
  }
  close $record
  if {[dict size $expected] == 0} {
    error "spares: [spare_record_file] lists no spare"
  }

  set faults {}
  set live {}
  foreach line [spare_lines $block] {
    set name [lindex $line 0]
    dict set live $name 1
    if {![dict exists $expected $name]} {
      lappend faults "$name: not in the record"
    } elseif {[lindex [dict get $expected $name] 1] ne [lindex $line 1]} {
      lappend faults "$name: [lindex $line 1], recorded as [lindex [dict get $expected $name] 1]"
    } elseif {[lrange [dict get $expected $name] 2 4] ne [lrange $line 2 4]} {
      lappend faults "$name: at [lrange $line 2 4], recorded at [lrange [dict get $expected $name] 2 4]"
    } elseif {[dict get $expected $name] ne $line} {
      lappend faults "$name: inputs [lrange $line 5 end], recorded as [lrange [dict get $expected $name] 5 end]"
    } elseif {![[$block findInst $name] isFixed] || ![[$block findInst $name] isDoNotTouch]} {
      lappend faults "$name: no longer fixed and untouchable"
    }
  }
  dict for {name line} $expected {
    if {![dict exists $live $name]} {
      lappend faults "$name: missing"
    }
  }
  foreach fault $faults {
    puts "spares: $fault"
  }
  if {[llength $faults] > 0} {
    error "spares after $stage: [llength $faults] of [dict size $expected] spares changed"
  }
  puts "spares after $stage: all [dict size $expected] as placed"
}
