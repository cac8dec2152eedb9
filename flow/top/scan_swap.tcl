# Scan: every top flop but the clock controllers' becomes its scan twin, held on its own Q until the
# chains are stitched
set previous pins
source flow/open_stage.tcl
set db [ord::get_db]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
set scan_enable [port_net $block scan_en]

# The clock controllers' flops make the test clocks, so they stay plain and off the chains
set controllers {u_core_clock.* u_reg_clock.*}
set flops {}
set kept 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_dfrbp*" *] {
  set inst [sta::sta_to_db_inst $cell]
  set controller 0
  foreach pattern $controllers {
    if {[string match $pattern [$inst getName]]} {
      set controller 1
    }
  }
  if {$controller} {
    incr kept
  } else {
    lappend flops $inst
  }
}

# sg13g2_dfrbp_N becomes sg13g2_sdfrbp_N and sg13g2_dfrbpq_N sg13g2_sdfrbpq_N. The twin has
# two more pins, which swapMaster refuses, so each flop is made anew under its own name.
set swapped 0
foreach inst $flops {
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
  incr swapped
}
puts "swapped $swapped flops for their scan twins, kept $kept in the clock controllers"

# Nothing plain may be left outside the controllers
set left [expr {[llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_df*" *]] - $kept}]
if {$left > 0} {
  error "$left flops have no scan twin"
}

write_db $::env(RESULTS_DIR)/scan_swap.odb
