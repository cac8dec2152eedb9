# Scan procedures shared by both levels' scan swap and chain stitching

# The net on a port, made if the port has none yet
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# sg13g2_dfrbp_N becomes sg13g2_sdfrbp_N and sg13g2_dfrbpq_N sg13g2_sdfrbpq_N. The twin has two more
# pins, which swapMaster refuses, so the flop is made anew under its own name, held on its own Q.
proc swap_to_scan_twin {block inst scan_enable} {
  set db [ord::get_db]
  set name [$inst getName]
  set scan_master [$db findMaster [regsub {^sg13g2_df} [[$inst getMaster] getName] sg13g2_sdf]]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }

  # A flop whose Q nothing reads still needs a Q net for its chain
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [$q getNet]
}

# Flops ({inst x y} each) in nearest-neighbour order, starting from the one nearest to (x, y)
proc nearest_neighbour_order {flops x y} {
  set path {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lassign $flop inst x y
    set flops [lreplace $flops $best $best]
    lappend path $flop
  }
  return $path
}
