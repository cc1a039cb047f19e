source flow/timing.tcl
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# TIMING OF THE START DATABASE
extract_corners eco_before
report_corner_timing eco_before

# NEW CELLS
global_route -start_incremental
source eco/eco_cells.tcl

# ROUTING
# The wires of every net whose pins changed go, and the incremental route
# draws those nets again.
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $layout_dir/final.drc.rpt -droute_time_limit $route_time_limit \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set antenna_violations [check_antennas -report_file $layout_dir/final.antenna.rpt]

# DEAD CELLS
# Cells whose output lost its last load stay in place and are listed.
set file [open $layout_dir/eco_dead_cells.txt w]
foreach net [dict values $touched_nets] {
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver != {} && $loads == 0 && [llength [$net getBTerms]] == 0} {
    puts $file "[$driver getName] [[$driver getMaster] getName] [$net getName]"
  }
}
close $file

report_design_area
write_stage final
check_routed final $antenna_violations

# TIMING OF THE ECO
extract_corners final
report_clock_tree final
report_corner_timing final
