source [file join [file dirname [info script]] load.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set column $die_width
set partition_boxes {}
foreach {name orient} $partitions {
  set box [[$block findInst $name] getBBox]
  set column [expr {min($column, [ord::dbu_to_microns [$box xMin]])}]
  lappend partition_boxes $box
}
set topmetal1 [$tech findLayer TopMetal1]
set metal5 [$tech findLayer Metal5]

# STRAPS OVER THE PARTITIONS
# The grid builder keeps its straps off hardened blocks, so the straps that
# run over the partitions' own TopMetal1 supply pins, from the south edge to
# the north edge, are drawn here. They share the pitch and offset of every
# other strap.
set straps {VSS {} VDD {}}
foreach {net_name first} [list VSS $strap_offset VDD [expr {$strap_offset + $strap_pitch / 2}]] {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  for {set x $first} {$x < $die_width} {set x [expr {$x + $strap_pitch}]} {
    if {$x - $strap_width / 2 < $column} {
      continue
    }
    set box [list [microns [expr {$x - $strap_width / 2}]] 0 [microns [expr {$x + $strap_width / 2}]] [$die yMax]]
    odb::dbSBox_create $swire $topmetal1 {*}$box STRIPE
    dict lappend straps $net_name $box
  }
}

# CHANNEL BRIDGES
# In each channel a Metal5 strap of each net joins the straps over the
# partitions to the column's straps. It starts one pitch west of the column
# edge, so it crosses one column strap of its net, and lies midway between
# two rails, away from the rails' via stacks.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set channels {}
set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $partition_boxes]
for {set index 1} {$index < [llength $boxes]} {incr index} {
  set low [ord::dbu_to_microns [[lindex $boxes [expr {$index - 1}]] yMax]]
  set high [ord::dbu_to_microns [[lindex $boxes $index] yMin]]
  set first_middle [expr {(ceil($low / $row_height - 0.5) + 0.5) * $row_height}]
  foreach {net_name step} {VSS 1 VDD 3} {
    set y [expr {$first_middle + $step * $row_height}]
    if {$y + $bridge_width / 2 > $high} {
      error "pdn: channel at $low um is too narrow for the bridges"
    }
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    odb::dbSBox_create $swire $metal5 [microns [expr {$column - $strap_pitch}]] [microns [expr {$y - $bridge_width / 2}]] \
      [$die xMax] [microns [expr {$y + $bridge_width / 2}]] STRIPE
  }
}

# CORE GRID
# The straps run from edge to edge and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {fmod($strap_offset - $core_x + $strap_pitch, $strap_pitch)}] -extend_to_boundary
# One column of cuts from the rails to each strap, since full-width stacks
# closed five Metal2 and Metal4 tracks under every strap of the column.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 1

# CAPTURE SRAM GRID
# Turned upright, the SRAMs' Metal4 supply bars lie across the TopMetal1
# straps, which reach them through Metal5 where they cross. The SRAMs stand
# where the straps cross each of their supply bands.
define_pdn_grid -name capture -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_connect -grid capture -layers {Metal4 TopMetal1}

define_pdn_grid -name bridges -existing
add_pdn_connect -grid bridges -layers {Metal5 TopMetal1}

pdngen

# The drawn straps are supply pins as well.
dict for {net_name boxes} $straps {
  set bterm [$block findBTerm $net_name]
  foreach box $boxes {
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $topmetal1 {*}$box
    $pin setPlacementStatus FIRM
  }
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage 3_pdn
