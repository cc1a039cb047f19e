read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# CELLS OF THE ECO
# Each group of new cells is drawn highlighted, with a margin round it, over
# the routed layout without supplies.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[string match eco_cell_* [$inst getName]]} {
    set box [$inst getBBox]
    set key [expr {[$box xMin] / [ord::microns_to_dbu 200]}],[expr {[$box yMin] / [ord::microns_to_dbu 200]}]
    dict lappend groups $key $box
  }
}
if {[dict size $groups] == 0} {
  error "eco image: no ECO cells in $::env(IMAGE_DEF)"
}
select -type Inst -name eco_cell_* -highlight 0

set margin [ord::microns_to_dbu 8]
set index 0
foreach key [lsort [dict keys $groups]] {
  set boxes [dict get $groups $key]
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
                           [expr {$x_max + $margin}] [expr {$y_max + $margin}]] {ord::dbu_to_microns $value}]
  save_image -width $::env(IMAGE_WIDTH) -area $area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_PREFIX)_$index.png
  incr index
}
