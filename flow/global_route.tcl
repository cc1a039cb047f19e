source [file join [file dirname [info script]] timing.tcl]
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ANTENNA CELLS AT THE PARTITIONS
# The partition's abstract has no antenna values, so the checker can't see
# the gates behind its inputs or the driver behind its outputs. A diode goes
# beside each input pin of a partition and beside each gate that a partition
# output drives.
if {[info exists block_antenna_cell]} {
  # The corridor's strip of rows is opened for these cells alone, and closed
  # again while the repairs are legalized.
  set strip [list [microns [expr {$column - $macro_halo - $corridor_strip}]] 0 [microns [expr {$column - $macro_halo}]]]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax]] == $strip} {
      set strip_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBlockage_destroy $blockage
    }
  }
  set diode_master [[ord::get_db] findMaster $block_antenna_cell]
  foreach mterm [$diode_master getMTerms] {
    if {[$mterm getSigType] == "SIGNAL"} {
      set diode_pin [$mterm getName]
    }
  }
  set diodes {}
  proc add_diode {net x y} {
    global block diode_master diode_pin diodes
    set inst [odb::dbInst_create $block $diode_master "block_antenna_[llength $diodes]"]
    set x_dbu [ord::microns_to_dbu $x]
    set y_dbu [ord::microns_to_dbu $y]
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus PLACED
    [$inst findITerm $diode_pin] connect $net
    lappend diodes $inst
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != $block_antenna_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        add_diode $net [expr {[ord::dbu_to_microns [$box xMin]] - $block_antenna_offset}] \
          [ord::dbu_to_microns [$box yMin]]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lassign [[$load getInst] getLocation] x y
            add_diode $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
          }
        }
      }
    }
  }
  puts "global_route: [llength $diodes] antenna cells at the partitions"
  global_connect
  detailed_placement

  # The diodes are held where they were legalized, and the strip is closed
  # to the repair buffers until their legalization is done. Left movable,
  # partition 0's 200 diodes were carried out of the closed strip to the
  # nearest free rows, 900 um north at the west edge of its port region,
  # where the last route overflowed.
  foreach inst $diodes {
    $inst setPlacementStatus FIRM
  }
  if {[info exists strip_box]} {
    set strip_blockage [odb::dbBlockage_create $block {*}$strip_box]
  }
}

# GLOBAL ROUTE
# The router writes its congestion report only where an edge overflows, so
# a clean route would leave an earlier run's report in place.
file delete -force $layout_dir/8_grt.congestion.rpt
global_route -congestion_report_file $layout_dir/8_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing 8_grt_route

# REPAIR ON THE GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_hold $hold_margin
repair_shift_hold $hold_margin
detailed_placement
if {[info exists strip_blockage]} {
  odb::dbBlockage_destroy $strip_blockage
}
global_route -end_incremental -congestion_report_file $layout_dir/8_grt.congestion.rpt
estimate_parasitics -global_routing
report_corner_timing 8_grt_repair

# ANTENNAS
# The diodes' routes are closed by an incremental route, which reroutes the
# nets around any overflow and reports it. Left to the repair, they ended
# with a track over on Metal3 that no report showed.
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
global_route -end_incremental
check_antennas -report_file $layout_dir/8_grt.antenna.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_clock_tree 8_grt
report_corner_timing 8_grt
report_design_area

# CONGESTION MAP
# Capacity and usage of every gcell on each signal layer, for the picture.
set grid [$block getGCellGrid]
set map [open $layout_dir/8_grt.congestion.tsv w]
foreach layer [$tech getLayers] {
  if {[$layer getType] != "ROUTING" || [$layer getRoutingLevel] < [[$tech findLayer $min_routing_layer] getRoutingLevel]
      || [$layer getRoutingLevel] > [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
    continue
  }
  for {set x 0} {$x < [llength [$grid getGridX]]} {incr x} {
    for {set y 0} {$y < [llength [$grid getGridY]]} {incr y} {
      set usage [$grid getUsage $layer $x $y]
      if {$usage > 0} {
        puts $map "[$layer getName]\t$x\t$y\t[$grid getCapacity $layer $x $y]\t$usage"
      }
    }
  }
}
close $map

write_stage 8_grt
