source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# The chains' new nets are placed in among the rest before repair.
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
report_stage_timing 5_stitch_gpl

# REPAIR AND LEGALIZATION
# Repair buffers the scan enable and reset nets as trees, since every flop
# loads them. Setup is repaired to the flow's margin at placement.
repair_design
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 6_place
report_design_area

write_stage 6_place
