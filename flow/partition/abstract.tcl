# Partition views for the top: a timing model at one corner from the routed layout and its extracted
# wires, and with the slow corner the LEF
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/route.odb
read_spef $::env(SPEF_FILE)

# A view counts the clock port's driving cell into every arc, so the SDC is read without its drivers.
# The port budgets count from the built tree's mean clock arrival.
set ::port_drivers 0
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# Timing model
write_timing_model -library_name frp_partition_$corner -cell_name frp_partition $views/frp_partition_$corner.lib

if {[info exists ::env(LEF_FILE)]} {
  # LEF
  # Metal1 to Metal5 are closed over the whole outline. On TopMetal1 the supply straps become the pins of their
  # nets over their full length, and their Metal5 vias go, so that this layer stays open between the straps and
  # only the straps are drawn. The database is not written back.
  set top_metal [[$block getTech] findLayer TopMetal1]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via ne "NULL" && [$via getTopLayer] eq $top_metal} {
            odb::dbSBox_destroy $box
          }
        } elseif {[$box getTechLayer] eq $top_metal} {
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $top_metal [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          $pin setPlacementStatus FIRM
          odb::dbSBox_destroy $box
          incr straps
        }
      }
    }
    puts "$name: $straps TopMetal1 straps as pins"
  }
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)

  # The writer leaves out ORIGIN, which readers then have to assume is 0 0, so it is stated
  set stream [open $::env(LEF_FILE)]
  set lef [read $stream]
  close $stream
  if {![regsub {(\n  FOREIGN frp_partition )} $lef "\n  ORIGIN 0 0 ;\\1" lef]} {
    error "no FOREIGN line in $::env(LEF_FILE)"
  }
  set stream [open $::env(LEF_FILE) w]
  puts -nonewline $stream $lef
  close $stream
}
