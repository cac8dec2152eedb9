# Scan: every top flop but the clock controllers' becomes its scan twin, held on its own Q until the
# chains are stitched
set previous pins
source flow/open_stage.tcl

source flow/scan.tcl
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

set swapped 0
foreach inst $flops {
  swap_to_scan_twin $block $inst $scan_enable
  incr swapped
}
puts "swapped $swapped flops for their scan twins, kept $kept in the clock controllers"

# Nothing plain may be left outside the controllers
set left [expr {[llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_df*" *]] - $kept}]
if {$left > 0} {
  error "$left flops have no scan twin"
}

write_db $::env(RESULTS_DIR)/scan_swap.odb
