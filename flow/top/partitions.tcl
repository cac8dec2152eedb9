# Partitions: one in each quadrant, turned so that every copy has its pins at the centre of the cross
set previous floorplan
source flow/open_stage.tcl

set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set partition [[ord::get_db] findMaster frp_partition]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set east_x [expr {$die_width - $partition_width}]
set north_y [expr {$die_height - $partition_height}]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]

# In R0 the partition's signal pins are on its south edge near the east corner, its macros on its west
# edge and its supply pins at the north ends of its straps. Each copy keeps its macros and supply pins at
# the die's edges.
set placements [list \
  u_part_ll 0 $north_y R0 \
  u_part_rr $east_x $north_y MY \
  u_part_lr 0 0 MX \
  u_part_rl $east_x 0 R180]

foreach {name x y orient} $placements {
  if {[$block findInst $name] eq "NULL"} {
    error "no partition $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM

  # Signal pins must face the horizontal arm and lie next to the vertical one
  set box [$inst getBBox]
  set pin_lx Inf
  set pin_ux -Inf
  set pin_ly Inf
  set pin_uy -Inf
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_lx [expr {min($pin_lx, [ord::dbu_to_microns [$pin xMin]])}]
    set pin_ux [expr {max($pin_ux, [ord::dbu_to_microns [$pin xMax]])}]
    set pin_ly [expr {min($pin_ly, [ord::dbu_to_microns [$pin yMin]])}]
    set pin_uy [expr {max($pin_uy, [ord::dbu_to_microns [$pin yMax]])}]
  }
  set gap_x [expr {min(abs($pin_lx - $centre_x), abs($pin_ux - $centre_x))}]
  set edge_y [expr {$y > 0 ? [ord::dbu_to_microns [$box yMin]] : [ord::dbu_to_microns [$box yMax]]}]
  set on_arm [expr {abs($pin_ly - $edge_y) < 1.0 && abs($pin_uy - $edge_y) < 1.0}]
  puts [format "%s %s at (%.2f, %.2f): pins x %.2f to %.2f, y %.2f, %.2f um from the centre line" \
    $name $orient [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    $pin_lx $pin_ux $pin_ly $gap_x]
  if {!$on_arm || $gap_x > $partition_width / 2} {
    error "$name has its pins away from the centre of the cross"
  }
}

# No rows under the partitions, nor within 2 um of them, so that the cells keep clear of the pins' edge
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Rows clear of the gcells at the partitions' edges
# The global router's gcells are 15 Metal2 tracks square from the die's origin (7.2 um), so the partitions'
# edges cut through them. Such a gcell keeps only the tracks beside the partition, which closes Metal1 to
# Metal5. At the vertical arm's east edge the partitions cover 60% of it and leave two tracks on Metal3, and
# cells at the ends of the rows put their pins there, so that each of their nets overflowed the gcell's edge
# by a track. Where a partition covers most of a gcell, the rows therefore stop at the gcell's far line.
set metal2_grid [$block findTrackGrid [[ord::get_db_tech] findLayer Metal2]]
set gcell [expr {15 * ([lindex [$metal2_grid getGridX] 1] - [lindex [$metal2_grid getGridX] 0])}]
proc cut_row_span {block row from to} {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set pieces {}
  if {$from > [$box xMin]} {
    lappend pieces [$box xMin] [expr {[$box xMin] + ($from - [$box xMin]) / $site_width * $site_width}]
  }
  if {$to < [$box xMax]} {
    lappend pieces [expr {[$box xMin] + ($to - [$box xMin] + $site_width - 1) / $site_width * $site_width}] [$box xMax]
  }
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach {start end} $pieces {
    if {$end - $start >= $site_width} {
      odb::dbRow_create $block ${name}_$index $site $start $y $orient HORIZONTAL [expr {($end - $start) / $site_width}] \
        $site_width
      incr index
    }
  }
}
set die_edges [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach {name x y orient} $placements {
  set box [[$block findInst $name] getBBox]
  set keep [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set lines [list [expr {[$box xMin] / $gcell * $gcell}] [expr {[$box yMin] / $gcell * $gcell}] \
    [expr {([$box xMax] + $gcell - 1) / $gcell * $gcell}] [expr {([$box yMax] + $gcell - 1) / $gcell * $gcell}]]
  foreach side {0 1 2 3} {
    set edge [lindex $keep $side]
    set line [lindex $lines $side]
    if {$edge != [lindex $die_edges $side] && 2 * ($gcell - abs($edge - $line)) > $gcell} {
      lset keep $side $line
    }
  }
  lassign $keep keep_lx keep_ly keep_ux keep_uy
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] > $keep_ly && [$row_box yMin] < $keep_uy && [$row_box xMax] > $keep_lx &&
        [$row_box xMin] < $keep_ux} {
      cut_row_span $block $row $keep_lx $keep_ux
    }
  }
  puts [format "%s: rows kept out of (%.2f, %.2f) to (%.2f, %.2f)" $name {*}[lmap value $keep {ord::dbu_to_microns $value}]]
}

# Rows left for the top region
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
puts [format "top region: %d rows, %.0f um2" [llength [$block getRows]] $row_area]

write_db $::env(RESULTS_DIR)/partitions.odb
