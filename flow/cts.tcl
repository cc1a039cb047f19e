source [file join [file dirname [info script]] timing.tcl]
read_sdc $::env(SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# PORT BUFFERS
buffer_every_port

# The placement's repair buffers join their regions first.
join_groups
detailed_placement

# REGIONS
# The regions hold each interface's logic beside its pins through placement.
# Legalization keeps every cell of no group out of them, so the tree's
# buffers were pushed onto the regions' edges, up to 300 um from their
# registers, and the converter tree's spread reached 0.41 ns. The regions go
# before the tree is built, and later cells are legalized beside their
# neighbours.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# CLOCK TREE
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
  -max_skew $cts_max_skew
report_cts -out_file $layout_dir/7_cts.cts.rpt

# The builder left branches behind weak buffers with slews of 0.5 ns at the
# top, which spread its registers over 0.48 ns. Evening out the built tree
# against a slew aim ($cts_max_slew, $cts_max_skew) halved the spread. The
# router does that in a hook of its own, which the stage sources when the
# environment names one (CTS_HOOK); without it the tree stays as built.
if {[info exists ::env(CTS_HOOK)] && $::env(CTS_HOOK) ne ""} {
  source $::env(CTS_HOOK)
}

# The tree builder can leave a clock of a few registers unbuffered. Its
# source net then gets a buffer of its own.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet -of_objects $source]
    if {$net == ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] == "input" && [get_property $pin is_register_clock]} {
        puts "cts: [get_name $clock] has no tree, buffering [get_full_name $net]"
        insert_buffer -net [get_full_name $net] -buffer_cell $port_buffer_cell -buffer_name clock_tree_mend
        break
      }
    }
  }
}

# REPAIR AFTER THE TREE
read_constraints
estimate_parasitics -placement
report_clock_tree 7_cts_tree
report_corner_timing 7_cts_tree
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold $hold_margin
repair_shift_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree 7_cts
report_corner_timing 7_cts
report_design_area

write_stage 7_cts
