source [file join [file dirname [info script]] timing.tcl]
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# TIMING ON THE ROUTED DESIGN
extract_corners 11_eco_before
report_corner_timing 11_eco_before

# EDITS
# Repair runs on the extracted wires. Only the nets that the edits touch are
# routed again, and the fill is laid anew around the changed cells.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $hold_margin
repair_shift_hold $hold_margin
foreach edit $eco_edits {
  puts "eco: $edit"
  eval $edit
}
detailed_placement
check_placement -verbose
global_route -end_incremental

detailed_route -output_drc $layout_dir/final.drc.rpt -droute_time_limit $route_time_limit \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set antenna_violations [check_antennas -report_file $layout_dir/final.antenna.rpt]
filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area
write_stage final
check_routed final $antenna_violations

extract_corners final
report_clock_tree final
report_corner_timing final
