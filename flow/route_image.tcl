read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

if {[info exists ::env(CONGESTION_MAP)]} {
  # CONGESTION
  # The router's usage and capacity of each gcell fill the database's grid,
  # which the viewer's congestion map reads. The usage counts the tracks that
  # the layer adjustments hold back. Gcells under the macros and routing
  # obstructions count as full, so they are left blank.
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [$inst getBBox]
    }
  }
  foreach obstruction [$block getObstructions] {
    lappend macro_boxes [$obstruction getBBox]
  }
  set map [open $::env(CONGESTION_MAP)]
  while {[gets $map line] >= 0} {
    lassign [split $line "\t"] layer_name x y capacity usage
    set under_macro 0
    foreach box $macro_boxes {
      if {[$box xMin] <= [lindex $grid_x $x] && [lindex $grid_x $x] < [$box xMax]
          && [$box yMin] <= [lindex $grid_y $y] && [lindex $grid_y $y] < [$box yMax]} {
        set under_macro 1
        break
      }
    }
    if {$under_macro} {
      continue
    }
    set layer [$tech findLayer $layer_name]
    $grid setCapacity $layer $x $y $capacity
    $grid setUsage $layer $x $y $usage
  }
  close $map
  save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $::env(IMAGE_FILE)
} else {
  # ROUTED DESIGN
  # The supply nets and the TopMetal1 straps are left out, so that the
  # signal wires show over the cells and macros.
  save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} \
    $::env(IMAGE_FILE)
}
