source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# GLOBAL ROUTE TRIAL
# A global route of the placed design, not saved, to see the overflow and
# the congested areas before the clock tree is built.
global_route -verbose -allow_congestion -congestion_report_file $layout_dir/route_trial.rpt
estimate_parasitics -global_routing
report_stage_timing route_trial
