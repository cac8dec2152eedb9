# Scan: every flop becomes its scan twin, held on its own Q until the chains are stitched
set previous pins
source flow/open_stage.tcl

source flow/scan.tcl
set scan_enable [port_net $block scan_en]

set flops {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_dfrbp*" *] {
  lappend flops [sta::sta_to_db_inst $cell]
}
set swapped 0
foreach inst $flops {
  swap_to_scan_twin $block $inst $scan_enable
  incr swapped
}
puts "swapped $swapped flops for their scan twins"

# Nothing plain may be left
set left [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_df*" *]]
if {$left > 0} {
  error "$left flops have no scan twin"
}

write_db $::env(RESULTS_DIR)/scan_swap.odb
