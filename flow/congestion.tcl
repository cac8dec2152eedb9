# Global-route congestion of a clocked database, with the route stage's layers and adjustments
read_db $::env(DATABASE)

# Routing layers
set adjustments {Metal2 0.6 Metal3 0.45 Metal4 0.15 Metal5 0.15}
set_routing_layers -signal Metal2-Metal5
dict for {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global routing
# The router writes no congestion report when nothing overflows, so an empty one is left for that case.
# With -allow_congestion the map is drawn even from a route that fails, and the routes are otherwise the same.
set out $::env(CONGESTION_DIR)
file delete -force $out/congestion.rpt
global_route -guide_file $out/congestion.guide -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
if {![file exists $out/congestion.rpt]} {
  close [open $out/congestion.rpt w]
}

# Layers, gcells and macros for the map
set tech [[ord::get_db] getTech]
set layers [open $out/layers.txt w]
dict for {layer adjustment} $adjustments {
  puts $layers "$layer [[$tech findLayer $layer] getDirection] $adjustment"
}
close $layers
write_def $out/congestion.def
