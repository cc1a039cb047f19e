source [file join [file dirname [info script]] load.tcl]

proc instances_under {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$prefix." [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {$found == {}} {
    error "floorplan: no instance under $prefix"
  }
  return $found
}

proc block_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] blocks match $pattern"
  }
  return [lindex $found 0]
}

# DIE
# The outline is pinned. The partitions' abstract must fill the stack east of
# the column exactly.
set partition_master [[block_instance [lindex $partitions 0]] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set partition_count [expr {[llength $partitions] / 2}]
lassign $die_area die_x die_y die_width die_height
set stack_height [expr {$partition_count * $partition_height + ($partition_count - 1) * $channel}]
if {abs($stack_height - $die_height) > 0.005 || abs($column + $partition_width - $die_width) > 0.005} {
  error "floorplan: partitions of $partition_width x $partition_height um don't fill the die east of the column"
}
set keepout [expr {$keepout_share * $die_height}]
if {$column - $keepout < $corridor_min} {
  error "floorplan: the corridor is narrower than $corridor_min um"
}
puts [format "floorplan: die %.2f x %.2f um (%.3f), keep-out %.2f um, column %.2f um, corridor %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $keepout $column [expr {$column - $keepout}]]

initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $::env(TRACKS_TCL)

# PARTITIONS
# Partitions stack from south to north east of the column, each origin on the
# pitch of the TopMetal1 straps.
set y 0.0
foreach {name orient} $partitions {
  set inst [block_instance $name]
  place_macro -macro_name [$inst getName] -location [list $column $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set y [expr {$y + $partition_height + $channel}]
}

# CAPTURE SRAMS
set x $capture_x
foreach name $capture_srams {
  set inst [block_instance "*$name*"]
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getHeight]]
  set height [ord::dbu_to_microns [$master getWidth]]
  set capture_y [expr {$die_height - $capture_space - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $capture_y] -orientation $capture_orient -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width + $capture_gap}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# KEEP-OUT AND CORRIDOR
# Nothing of the block may lie in the keep-out, which blockages close to
# cells and to every metal. The row on its north edge goes too, since its
# rail would lie on the edge, where the keep-out's obstructions bar the via
# stacks from the straps. Rows are removed across the corridor and its
# mouth up to the port regions' floor as well, so that no cell and no rail's
# via stacks take the vertical tracks of partition 0's wires. A strip beside
# partition 0's pins keeps its rows for the antenna cells at its inputs,
# under a blockage that global route removes before they go in.
set keepout_dbu [microns $keepout]
set strip_x [microns [expr {$column - $macro_halo - $corridor_strip}]]
set mouth_dbu [microns [expr {$keepout + $port_region_floor}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  if {[$box yMin] > $keepout_dbu && [$box yMin] < $mouth_dbu && [$box xMax] > $keepout_dbu} {
    set count [expr {($keepout_dbu - $row_x) / $site_width}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $count $site_width
    continue
  }
  if {[$box yMin] > $keepout_dbu} {
    continue
  }
  set first [expr {($strip_x - $row_x + $site_width - 1) / $site_width}]
  set count [expr {min([$row getSiteCount], ([microns [expr {$column - $macro_halo}]] - $row_x) / $site_width) - $first}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$count > 0 && $row_x < $strip_x} {
    odb::dbRow_create $block $name $site [expr {$row_x + $first * $site_width}] $row_y $orient HORIZONTAL $count $site_width
  }
}
odb::dbBlockage_create $block 0 0 $keepout_dbu $keepout_dbu
odb::dbBlockage_create $block $strip_x 0 [microns [expr {$column - $macro_halo}]] $keepout_dbu
foreach layer [$tech getLayers] {
  if {[$layer getType] == "ROUTING"} {
    odb::dbObstruction_create $block $layer 0 0 $keepout_dbu $keepout_dbu
  }
}

# ROWS ON THE DIE EDGE
# The rows reach the die's north and south edges, where a cell's lowest pins
# lie within 0.4 um of the edge. The router found no access there to the A
# pin of an and2_1 in the north row, so neither edge row takes cells.
set edge_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set die_box [$block getDieArea]
odb::dbBlockage_create $block [$die_box xMin] [expr {[$die_box yMax] - $edge_row_height}] [$die_box xMax] [$die_box yMax]
odb::dbBlockage_create $block [$die_box xMin] [$die_box yMin] [$die_box xMax] [expr {[$die_box yMin] + $edge_row_height}]

# PINS
set y [expr {$keepout + $west_pin_start}]
set west_pin_first $y
set placed {}
foreach {group ports} $west_pin_groups {
  foreach port $ports {
    foreach name [port_bits $port] {
      place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
      lappend placed $name
      set y [expr {$y + $west_pin_pitch}]
    }
  }
  set y [expr {$y + $pin_group_gap}]
}
set west_pin_end $y
set x $north_pin_start
foreach {group ports} $north_pin_groups {
  foreach port $ports {
    foreach name [port_bits $port] {
      place_pin -pin_name $name -layer $north_pin_layer -location [list $x $die_height] -force_to_die_boundary
      lappend placed $name
      set x [expr {$x + $north_pin_pitch}]
    }
  }
  set x [expr {$x + $pin_group_gap}]
}
set north_pin_end $x
if {$north_pin_end > $column} {
  error "floorplan: north pins reach x = $north_pin_end um, beyond the column"
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "floorplan: port [$bterm getName] is in no pin group"
  }
}

# PLACEMENT REGIONS
# A region is as tall as its cells, scan flops included, need at the region
# density, centred on
# the pins it serves where it can be, never below the given floor and never
# beyond the die.
proc make_region {name insts x_min x_max y_centre y_floor density} {
  global die_height
  set block [ord::get_db_block]
  set area [scan_area $insts]
  set height [expr {$area / $density / ($x_max - $x_min)}]
  set y_min [expr {min(max($y_centre - $height / 2, $y_floor), $die_height - $height)}]
  if {$y_min < $y_floor} {
    error "floorplan: region $name needs $height um and does not fit"
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] < [ord::microns_to_dbu $x_max] && [$box xMax] > [ord::microns_to_dbu $x_min]
        && [$box yMin] < [ord::microns_to_dbu [expr {$y_min + $height}]] && [$box yMax] > [ord::microns_to_dbu $y_min]} {
      error "floorplan: region $name overlaps [$inst getName]"
    }
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x_min] [ord::microns_to_dbu $y_min] \
    [ord::microns_to_dbu $x_max] [ord::microns_to_dbu [expr {$y_min + $height}]]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "floorplan: region %s, %d cells, %.0f um2, y %.1f to %.1f um" \
    $name [llength $insts] $area $y_min [expr {$y_min + $height}]]
  return [expr {$y_min + $height}]
}

# Registers on a partition's pins, with the buffers between them and the
# pins. Nets that go straight to a port of the top are not followed.
proc port_registers {partition} {
  set found {}
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [$net getBTermCount] > 0} {
      continue
    }
    set nets [list $net]
    for {set depth 0} {$depth < 4 && $nets != {}} {incr depth} {
      set next {}
      foreach net $nets {
        foreach pin [$net getITerms] {
          set inst [$pin getInst]
          if {$inst == $partition || [[$inst getMaster] isBlock] || [lsearch -exact $found $inst] >= 0} {
            continue
          }
          if {[$iterm isInputSignal] != [$pin isOutputSignal]} {
            continue
          }
          lappend found $inst
          if {![string match *df* [[$inst getMaster] getName]]} {
            foreach other [$inst getITerms] {
              if {[$other getNet] != "NULL" && [$other isOutputSignal] != [$pin isOutputSignal]} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return $found
}

set floor [expr {$keepout + $port_region_floor}]
set region_edges [dict create]
foreach index $port_region_order {
  set name [lindex $partitions [expr {2 * $index}]]
  set inst [block_instance $name]
  set pins_low $die_height
  set pins_high 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] == "SIGNAL"} {
      set box [$iterm getBBox]
      set pins_low [expr {min($pins_low, [ord::dbu_to_microns [$box yMin]])}]
      set pins_high [expr {max($pins_high, [ord::dbu_to_microns [$box yMax]])}]
    }
  }
  set x_max $column
  set region_floor $floor
  if {[dict exists $port_region_beside $index]} {
    lassign [dict get $region_edges [dict get $port_region_beside $index]] x_max region_floor
  }
  set x_min [expr {$x_max - [dict get $port_region_widths $index]}]
  set top [make_region ports_$index [port_registers $inst] $x_min $x_max [expr {($pins_low + $pins_high) / 2}] $region_floor \
    $port_region_density]
  dict set region_edges $index [list $x_min $region_floor]
  set floor [expr {max($floor, $top)}]
}

# Synthesis flattens the FIFOs' read multiplexers and pointer logic, so they
# carry no module name. A cell whose every input is driven from inside the
# FIFOs joins their region, and so does one whose every load lies inside,
# up to six cells ahead of a register, which covers the multiplexers and
# decoders but not the logic that only feeds the write data. Left outside,
# these cells piled up along the region's edge and every memory output
# crossed it.
proc with_own_logic {members} {
  set inside [dict create]
  foreach inst $members {
    dict set inside $inst 1
  }
  set added 1
  for {set level 1} {$added} {incr level} {
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[dict exists $inside $inst] || [$master isBlock] || [string match *df* [$master getName]]} {
        continue
      }
      set inputs 0
      set internal_inputs 1
      set loads 0
      set internal_loads 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
          continue
        }
        if {[$iterm isInputSignal]} {
          incr inputs
          set driver [$net getFirstOutput]
          if {$driver == "NULL" || ![dict exists $inside [$driver getInst]]} {
            set internal_inputs 0
          }
        } elseif {[$iterm isOutputSignal]} {
          if {[$net getBTermCount] > 0} {
            set internal_loads 0
          }
          foreach load [$net getITerms] {
            if {[$load getInst] != $inst} {
              incr loads
              if {![dict exists $inside [$load getInst]]} {
                set internal_loads 0
              }
            }
          }
        }
      }
      if {($inputs > 0 && $internal_inputs) || ($loads > 0 && $internal_loads && $level <= 6)} {
        dict set inside $inst 1
        set added 1
      }
    }
  }
  return [dict keys $inside]
}

set fifo_cells {}
foreach unit $fifo_units {
  set fifo_cells [concat $fifo_cells [instances_under $unit]]
}
set fifo_cells [with_own_logic $fifo_cells]
make_region fifos $fifo_cells 0 $fifo_region_width [expr {($west_pin_first + $west_pin_end) / 2}] \
  [expr {$keepout + $macro_halo}] $region_density

set axi_cells {}
foreach unit $axi_units {
  set axi_cells [concat $axi_cells [instances_under $unit]]
}
make_region axi $axi_cells $north_pin_start $column $die_height $floor $region_density

write_stage 1_floorplan
