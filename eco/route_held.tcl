# ROUTE OF THE ECO'S NETS, EVERY OTHER WIRE HELD
# Reads the scratch DEF of eco/held_route.py, in which only the nets to route
# are regular nets and every other wire is a special net's fixed shape, and
# routes those nets alone.
source $::env(SETTINGS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(SCRATCH_DEF)
set_thread_count $::env(THREADS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(ROUTED_DRC) -droute_time_limit $route_time_limit \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
write_def $::env(ROUTED_DEF)
