source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

if {$place_routability_driven} {
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_placement -timing_driven -routability_driven -density $place_density
} else {
  global_placement -timing_driven -density $place_density
}
estimate_parasitics -placement
report_stage_timing 4_gpl

write_stage 4_gpl
