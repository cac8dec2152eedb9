# Extraction and timing of a routed level's DEF as sign-off reads it, with the metal fill left out or taken
# as grounded metal
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Extraction
if {$::env(STEP) eq "extract"} {
  read_def $::env(DEF_FILE)
  set block [ord::get_db_block]
  set tech [$block getTech]
  set fills [llength [$block getFills]]
  puts "fill shapes in the DEF: $fills"

  # The extraction reads no fill, but it counts the supply's special wires as ground, so each fill shape
  # becomes one. Shapes of the level above, given in this level's coordinates, join them.
  if {$::env(GROUNDED)} {
    set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    set grounded 0
    foreach fill [$block getFills] {
      set rect [$fill getRect]
      odb::dbSBox_create $swire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] NONE
      odb::dbFill_destroy $fill
      incr grounded
    }
    if {[info exists ::env(ABOVE_FILE)] && $::env(ABOVE_FILE) ne ""} {
      set stream [open $::env(ABOVE_FILE)]
      foreach line [split [read $stream] \n] {
        if {[llength $line] != 5} {
          continue
        }
        lassign $line name x0 y0 x1 y1
        odb::dbSBox_create $swire [$tech findLayer $name] $x0 $y0 $x1 $y1 NONE
        incr grounded
      }
      close $stream
    }
    puts "grounded fill shapes: $grounded"
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF_FILE)
  exit
}

# Timing of one mode at one corner, from the extracted wires scaled to that corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
puts [format "slack setup %.4f hold %.4f" [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -digits 3 -fields {cap slew}
report_checks -path_delay min -digits 3 -fields {cap slew}
