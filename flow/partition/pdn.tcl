# Power grid: Metal1 rails, Metal5 straps over the macros, TopMetal1 straps over the whole height
set previous scan_swap
source flow/open_stage.tcl
source flow/common.tcl

# Supplies; the macros' array supply is tied to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps
# The partition draws about 95 mA (a quarter of the 0.45 W estimate at 1.2 V), fed at the north
# ends of the straps and drawn evenly along their 1.1 mm. The far end then sits
# I x 0.021 ohm/sq x 1100 um / (2 x total width of one net's straps) below the pins, so 36 straps
# of 10 um for each net (a 40 um pitch) give 3.0 mV, half of the partition's 0.6% (7.2 mV).
set strap_width 10.0
set strap_pitch 40.0
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -extend_to_boundary

# Rails join the straps through stacks of two cuts, which leave Metal2 to Metal5 free
# around them; a rail feeds only 40 um of cells, so more cuts would gain nothing
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# Macros: their supplies run upright on Metal4 (VDD!, VDDARRAY!, VSS! every 11.2 um), so
# Metal5 straps cross them and carry the current to the TopMetal1 straps above
define_pdn_grid -name macros -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# Supply pins: only the north ends of the TopMetal1 straps, where the top's TopMetal2 rows
# cross them, so the current's run down the straps counts in the partition's own drop
set pin_length 20.0
set die_uy [$die yMax]
set top_metal [[$block getTech] findLayer TopMetal1]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  set bterm [supply_port $block $name $type]
  set ends 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $top_metal && [$box yMax] == $die_uy} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top_metal [$box xMin] [expr {$die_uy - [ord::microns_to_dbu $pin_length]}] \
          [$box xMax] $die_uy
        $pin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  puts "$name: $ends pins on TopMetal1 at the north edge"
}

write_db $::env(RESULTS_DIR)/pdn.odb
