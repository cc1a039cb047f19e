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

# REGION MEMBERS
# Repair buffers join no group, and legalization pushes a cell of no group
# out of a region to its edges, far from the nets that it buffers. A cell of
# no group that stands inside a region joins the region's group first.
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] != "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]
          && [$inst getGroup] == "NULL"} {
        [$block findGroup [$region getName]] addInst $inst
        incr joined
      }
    }
  }
}
puts "regions: $joined cells inside a region join its group"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 6_place
report_design_area

write_stage 6_place
