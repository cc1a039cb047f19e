source [file join [file dirname [info script]] load.tcl]

# SRAMS BY NAME
foreach name $sram_order {
  set sram($name) {}
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $sram_order {
    if {[string match "*u_$name*" [$inst getName]]} {
      lappend sram($name) $inst
    }
  }
}
foreach name $sram_order {
  if {[llength $sram($name)] != 1} {
    error "floorplan: [llength $sram($name)] SRAM instances match u_$name"
  }
}

# CORE SIZE
# Starting utilization counts every flop as its scan twin, because the swap
# follows at once.
set cells {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set cell_area [scan_area $cells]
set macro_area [scan_area $macros]

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] != "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set site_width [ord::dbu_to_microns [$site_master getWidth]]
set row_height [ord::dbu_to_microns [$site_master getHeight]]

set sram_row_width [expr {([llength $sram_order] - 1) * $sram_gap}]
foreach name $sram_order {
  set inst [lindex $sram($name) 0]
  set sram_row_width [expr {$sram_row_width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
}
lassign $core_area core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
foreach {size unit} [list $core_width $site_width $core_height $row_height] {
  if {abs($size / $unit - round($size / $unit)) > 1e-6} {
    error "floorplan: a core of $core_width x $core_height um is no whole number of sites and rows"
  }
}
if {$core_width < $sram_row_width} {
  error "floorplan: a core of $core_width um is narrower than the SRAM row ($sram_row_width um)"
}

puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $::env(TRACKS_TCL)

# SRAM ROW
# The row ends at the core's east edge, so the room that the logic needs
# beyond the SRAMs' width lies at the west end with the ports.
set core [$block getCoreArea]
set x [expr {floor(([ord::dbu_to_microns [$core xMax]] - $sram_row_width) / $site_width) * $site_width}]
foreach name $sram_order {
  set inst [lindex $sram($name) 0]
  set master [$inst getMaster]
  set y [expr {[ord::dbu_to_microns [$core yMax]] - [ord::dbu_to_microns [$master getHeight]]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $sram_orient -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + [ord::dbu_to_microns [$master getWidth]] + $sram_gap}]
}
cut_rows -halo_width_x [lindex $sram_halo 0] -halo_width_y [lindex $sram_halo 1]

# PINS
# Ports go on the west edge from the south end of the logic band upwards, one
# group after the other, buses in bit order.
set y [expr {[ord::dbu_to_microns [$core yMin]] + $pin_start}]
set placed {}
foreach {group ports} $pin_groups {
  foreach port $ports {
    foreach name [port_bits $port] {
      place_pin -pin_name $name -layer $pin_layer -location [list 0 $y] -force_to_die_boundary
      lappend placed $name
      set y [expr {$y + $pin_pitch}]
    }
  }
  set y [expr {$y + $pin_group_gap}]
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "floorplan: port [$bterm getName] is in no pin group"
  }
}
set lowest_sram_y [ord::dbu_to_microns [$core yMax]]
foreach name $sram_order {
  set bottom [ord::dbu_to_microns [[[lindex $sram($name) 0] getBBox] yMin]]
  set lowest_sram_y [expr {min($lowest_sram_y, $bottom - [lindex $sram_halo 1])}]
}
if {$y > $lowest_sram_y} {
  error "floorplan: pins reach y = $y um, above the logic band ($lowest_sram_y um)"
}

write_stage 1_floorplan
