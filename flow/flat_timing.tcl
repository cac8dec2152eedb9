# Flat timing of the top with every partition's own netlist and parasitics, in one mode at one corner

foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier frp_top

# Parasitics: each partition's by instance, then the top's own nets
set partitions {u_part_ll u_part_rr u_part_lr u_part_rl}
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
}
read_spef $::env(TOP_SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated unread
if {[regexp {Found (\d+) unannotated drivers\.\n((?: \S+\n)*)} $annotation -> listed drivers]} {
  if {[llength $drivers] != $listed} {
    error "unannotated drivers: $listed found, [llength $drivers] listed"
  }

  # Spare gates and the identity bits' partner ties have open outputs, which no extraction annotates and
  # which time nothing, so only a driver with a load counts
  set unannotated 0
  foreach driver $drivers {
    set net [get_nets -quiet -of_objects [get_pins $driver]]
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
                       || [llength [get_ports -quiet -of_objects $net]] > 0)} {
      incr unannotated
    }
  }
}

# The top's constraints with propagated clocks, so that every port budget counts from the mean register
# arrival of the whole die, partitions included
set mode $::env(MODE)
set corner $::env(CORNER)
set ::clock_tree_built 1
read_sdc constraints/frp_top/$mode.sdc
set_propagated_clock [all_clocks]

# Whole design
puts [format "flat %s %s setup %.3f tns %.3f hold %.3f" $mode $corner [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::worst_slack -min]]
puts "unannotated $mode $corner $unannotated"
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set count 0
regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count
puts "unconstrained $mode $corner $count"
puts $unconstrained
puts $annotation

# Paths across each partition's boundary, clock pin aside
foreach partition $partitions {
  set pins {}
  foreach pin [get_pins $partition/*] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend pins $pin
    }
  }
  set boundary($partition) $pins
  foreach {side label} {max setup min hold} {
    set slack none
    foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
      set path_slack [get_property $path slack]
      if {$slack eq "none" || $path_slack < $slack} {
        set slack $path_slack
      }
    }
    if {$slack ne "none"} {
      set slack [format %.3f $slack]
    }
    puts "boundary $mode $corner $partition $label $slack"
  }
}

# Reports
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
foreach partition $partitions {
  report_checks -through $boundary($partition) -path_delay max -digits 3
  report_checks -through $boundary($partition) -path_delay min -digits 3
}
