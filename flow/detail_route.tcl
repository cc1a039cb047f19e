source [file join [file dirname [info script]] timing.tcl]
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# DETAILED ROUTE
# A route that has not converged within the time limit stops with its
# violations, and the stage fails once its database is written.
detailed_route -output_drc $layout_dir/9_drt.drc.rpt -droute_time_limit $route_time_limit \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set antenna_violations [check_antennas -report_file $layout_dir/9_drt.antenna.rpt]
report_wire_length -summary
write_stage 9_drt
check_routed 9_drt $antenna_violations

extract_corners 9_drt
report_clock_tree 9_drt
report_corner_timing 9_drt
