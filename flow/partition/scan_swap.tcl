# Scan: every flop becomes its scan twin, held on its own Q until the chains are stitched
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

# sg13g2_dfrbp_N becomes sg13g2_sdfrbp_N and sg13g2_dfrbpq_N sg13g2_sdfrbpq_N. The twin has
# two more pins, which swapMaster refuses, so each flop is made anew under its own name.
set flops {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_dfrbp*" *] {
  lappend flops [sta::sta_to_db_inst $cell]
}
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
puts "swapped $swapped flops for their scan twins"

# Nothing plain may be left
set left [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_df*" *]]
if {$left > 0} {
  error "$left flops have no scan twin"
}

write_db $::env(RESULTS_DIR)/scan_swap.odb
