# REGISTERS BY NAME
# Synthesis appends the register's kind to its name, and the kind of a
# changed register may differ, so registers are paired by the name before it.
proc base_name {name} {
  regsub {\$_[A-Z0-9_]*_$} [string map {\\ {}} $name] {} base
  return $base
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match {*$_*_} [$inst getName]]} {
    dict set registers [base_name [$inst getName]] $inst
  }
}

proc register_inst {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco: no register $name in the database"
  }
  return [dict get $registers $name]
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# SOURCES OF THE NEW CONES
proc eco_target {name} {
  set ::eco_target [register_inst $name]
}

proc register_net {name pin} {
  set net [[pin_of [register_inst $name] $pin] getNet]
  if {$net == "NULL"} {
    error "eco: $name/$pin drives no net"
  }
  return $net
}

# Of the database nets that give the function, the nearest to the register
# being changed is taken, or the nearest of its complement through a new
# inverter where that is more than 20 um nearer, so that the new wires stay
# short.
proc net_distance {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] == "NONE"} {
      continue
    }
    set cost [distance $inst $x $y]
    if {$best == {} || $cost < $best} {
      set best $cost
    }
  }
  return $best
}

proc candidate_net {candidate} {
  lassign $candidate kind name pin
  if {$kind == "net"} {
    return [named_net $name]
  }
  set net [[pin_of [register_inst $name] $pin] getNet]
  if {$net == "NULL"} {
    error "eco: $name/$pin has no net"
  }
  return $net
}

proc nearest_net {candidates x y} {
  set best {}
  foreach candidate $candidates {
    set net [candidate_net $candidate]
    set cost [net_distance $net $x $y]
    if {$cost != {} && ($best == {} || $cost < [lindex $best 0])} {
      set best [list $cost $net]
    }
  }
  return $best
}

proc eco_source {direct inverse} {
  lassign [$::eco_target getLocation] x y
  set same [nearest_net $direct $x $y]
  set complement [nearest_net $inverse $x $y]
  if {$same == {} && $complement == {}} {
    error "eco: no placed net among $direct $inverse"
  }
  if {$same != {} && ($complement == {} || [lindex $same 0] <= [lindex $complement 0] + [microns 20])} {
    return [lindex $same 1]
  }
  return [eco_cell sg13g2_inv_1 Y [list A [lindex $complement 1]]]
}

proc named_net {name} {
  set net [$::block findNet $name]
  if {$net == "NULL"} {
    error "eco: no net $name in the database"
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm == "NULL"} {
    error "eco: no port $name"
  }
  return [$bterm getNet]
}

# EDITS
set new_insts {}
set new_pins {}
set touched_nets [dict create]

proc eco_cell {master_name output inputs} {
  global block new_insts touched_nets
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    error "eco: no cell $master_name"
  }
  set index [llength $new_insts]
  set inst [odb::dbInst_create $block $master "eco_cell_$index"]
  set net [odb::dbNet_create $block "eco_net_$index"]
  [pin_of $inst $output] connect $net
  foreach {pin source} $inputs {
    [pin_of $inst $pin] connect $source
    dict set touched_nets [$source getName] $source
  }
  dict set touched_nets [$net getName] $net
  lappend new_insts $inst
  return $net
}

proc eco_connect {name pin net} {
  global touched_nets new_pins
  set iterm [pin_of [register_inst $name] $pin]
  lappend new_pins $iterm
  set old_net [$iterm getNet]
  if {$old_net != "NULL"} {
    $iterm disconnect
    dict set touched_nets [$old_net getName] $old_net
  }
  $iterm connect $net
  dict set touched_nets [$net getName] $net
  puts "eco: $name/$pin from [expr {$old_net == "NULL" ? "nothing" : [$old_net getName]}] to [$net getName]"
}

source $::env(ECO_EDITS)

# FANOUT
# A net that the new cones also read can pass the constraints' fanout limit.
# Its new loads, the new cells and the changed register pins, then move to
# the nearest net up its chain of buffers with room for them, behind buffers
# of their own where they are many, and its old loads stay.
set max_fanout 8
set fanout_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set fanout_buffers {}

proc split_loads {net} {
  global new_insts new_pins
  set old_loads {}
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[lsearch -exact $new_insts [$iterm getInst]] >= 0 || [lsearch -exact $new_pins $iterm] >= 0} {
      lappend new_loads $iterm
    } else {
      lappend old_loads $iterm
    }
  }
  return [list [expr {[llength $old_loads] + [llength [$net getBTerms]]}] $new_loads]
}

proc buffer_input {net} {
  # The input net of the buffer that drives NET, or nothing
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        return [[[$iterm getInst] findITerm A] getNet]
      }
    }
  }
  return {}
}

foreach net [dict values $touched_nets] {
  lassign [split_loads $net] old_count new_loads
  set count [expr {$old_count + [llength $new_loads]}]
  if {$count <= $max_fanout || [llength $new_loads] == 0} {
    continue
  }
  set buffers [expr {([llength $new_loads] + $max_fanout - 1) / $max_fanout}]
  set target $net
  while {1} {
    lassign [split_loads $target] target_old target_new
    set room [expr {$max_fanout - $target_old - [llength $target_new]}]
    if {$target != $net && $room >= [llength $new_loads]} {
      set buffers 0
      break
    }
    if {$room + ($target == $net ? [llength $new_loads] : 0) >= $buffers} {
      break
    }
    set target [buffer_input $target]
    if {$target == {}} {
      error "eco: [$net getName] has $count loads, and no net up its buffers has room for the new ones"
    }
  }
  if {$buffers == 0} {
    foreach iterm $new_loads {
      $iterm disconnect
      $iterm connect $target
    }
    dict set touched_nets [$target getName] $target
    puts "eco: [$net getName] had $count loads, its [llength $new_loads] new ones read [$target getName]"
    continue
  }
  for {set first 0} {$first < [llength $new_loads]} {incr first $max_fanout} {
    set index [llength $new_insts]
    set buffer [odb::dbInst_create $block $fanout_buffer "eco_cell_$index"]
    set buffered [odb::dbNet_create $block "eco_net_$index"]
    [pin_of $buffer A] connect $target
    [pin_of $buffer X] connect $buffered
    foreach iterm [lrange $new_loads $first [expr {$first + $max_fanout - 1}]] {
      $iterm disconnect
      $iterm connect $buffered
    }
    dict set touched_nets [$target getName] $target
    dict set touched_nets [$buffered getName] $buffered
    lappend new_insts $buffer
    lappend fanout_buffers $buffer
    puts "eco: [$net getName] had $count loads, [$buffer getName] on [$target getName] takes\
      [expr {min($max_fanout, [llength $new_loads] - $first)}]"
  }
}
puts "eco: [llength $new_insts] cells added, [dict size $touched_nets] nets touched"

# PLACEMENT IN THE FILL
# Every start cell keeps its place. Each new cell goes into the run of fill
# cells nearest the cells it drives, and what is left of the run is filled
# again.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_masters {}
foreach name $fill_cells {
  set master [[ord::get_db] findMaster $name]
  lappend fill_masters [list [expr {[$master getWidth] / $site_width}] $master]
}
set fill_names [lmap entry $fill_masters {[lindex $entry 1] getName}]

set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_names [[$inst getMaster] getName]] >= 0} {
    lassign [$inst getLocation] x y
    dict lappend fill_rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
}
foreach y [dict keys $fill_rows] {
  dict set fill_rows $y [lsort -integer -index 0 [dict get $fill_rows $y]]
}

set removed_fill {}
set added_fill 0

proc place_in_fill {inst x y} {
  global fill_rows fill_masters removed_fill added_fill block site_width
  set width [[$inst getMaster] getWidth]
  set reach [microns 60]
  set best {}
  foreach row_y [dict keys $fill_rows] {
    if {abs($row_y - $y) > $reach} {
      continue
    }
    set row [dict get $fill_rows $row_y]
    set count [llength $row]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $row $first 0]
      if {abs($start - $x) > 4 * $reach} {
        continue
      }
      set end [lindex $row $first 1]
      set last $first
      while {$end - $start < $width && $last + 1 < $count && [lindex $row [expr {$last + 1}] 0] == $end} {
        incr last
        set end [lindex $row $last 1]
      }
      if {$end - $start < $width} {
        continue
      }
      set cost [expr {abs($start + $width / 2 - $x) + abs($row_y - $y)}]
      if {$best == {} || $cost < [lindex $best 0]} {
        set best [list $cost $row_y $first $last]
      }
    }
  }
  if {$best == {}} {
    error "eco: no fill wide enough for [$inst getName] near ($x, $y)"
  }
  lassign $best cost row_y first last
  set row [dict get $fill_rows $row_y]
  set start [lindex $row $first 0]
  set end [lindex $row $last 1]
  set orient [[lindex $row $first 2] getOrient]
  for {set index $first} {$index <= $last} {incr index} {
    set fill [lindex $row $index 2]
    lappend removed_fill [$fill getName]
    odb::dbInst_destroy $fill
  }
  $inst setOrient $orient
  $inst setLocation $start $row_y
  $inst setPlacementStatus PLACED

  # The rest of the run gets fill again, widest cells first.
  set kept {}
  set position [expr {$start + $width}]
  foreach entry $fill_masters {
    lassign $entry sites master
    while {$end - $position >= $sites * $site_width} {
      set fill [odb::dbInst_create $block $master "eco_fill_$added_fill"]
      incr added_fill
      $fill setOrient $orient
      $fill setLocation $position $row_y
      $fill setPlacementStatus PLACED
      lappend kept [list $position [expr {$position + $sites * $site_width}] $fill]
      set position [expr {$position + $sites * $site_width}]
    }
  }
  dict set fill_rows $row_y [concat [lrange $row 0 [expr {$first - 1}]] $kept [lrange $row [expr {$last + 1}] end]]
}

set cone_insts [lrange $new_insts 0 end-[llength $fanout_buffers]]
foreach inst [concat [lreverse $cone_insts] $fanout_buffers] {
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set load_inst [$load getInst]
      if {$load_inst == $inst || [$load_inst getPlacementStatus] == "NONE"} {
        continue
      }
      lassign [$load_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  if {$loads == 0} {
    error "eco: [$inst getName] drives no placed cell"
  }
  place_in_fill $inst [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
}
puts "eco: [llength $removed_fill] fill cells taken out, $added_fill put back"
set file [open $layout_dir/eco_fill_removed.txt w]
puts $file [join [lsort $removed_fill] "\n"]
close $file
global_connect
check_placement -verbose
