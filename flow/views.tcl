source [file join [file dirname [info script]] load.tcl]
set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)

# Constraints as after the tree, with the clocks propagated. The models are
# written from a copy without set_driving_cell, which would count the driver
# of the clock port into every arc.
proc read_routed_constraints {sdc} {
  global layout_dir
  set sdc_in [open $sdc]
  set sdc_out [open $layout_dir/views.sdc w]
  foreach line [split [read $sdc_in] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $sdc_out $line
    }
  }
  close $sdc_in
  close $sdc_out
  set ::clock_tree_built 1
  read_sdc $layout_dir/views.sdc
  set_propagated_clock [all_clocks]
}

# A copy of the kit's extraction rules for one corner: wire resistance and
# every capacitance of each table row scaled. The resistance tables hold
# spacings in their other columns, which stay as they are.
proc write_corner_rules {rules out resistance capacitance} {
  set file [open $rules]
  set lines [split [read $file] "\n"]
  close $file
  set kind ""
  set rows 0
  set scaled 0
  set text {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {$rows > 0} {
      if {[llength $words] != 4 || [lsearch -not -regexp $words {^[-+0-9.eE]+$}] >= 0} {
        error "views: $rules: table row expected in $kind, got '$line'"
      }
      lassign $words distance coupling fringe wire
      if {$kind ne "RESOVER"} {
        set coupling [format %.6g [expr {$coupling * $capacitance}]]
        set fringe [format %.6g [expr {$fringe * $capacitance}]]
      }
      set wire [format %.6g [expr {$wire * $resistance}]]
      lappend text "$distance $coupling $fringe $wire"
      incr rows -1
      incr scaled
      continue
    }
    if {[lindex $words 0] eq "Metal"} {
      set kind [lindex $words 2]
    } elseif {[llength $words] == 4 && [lsearch -not -regexp $words {^[-+0-9.eE]+$}] < 0} {
      error "views: $rules: table row outside a table: '$line'"
    }
    regexp {^DIST count (\d+) } $line -> rows
    lappend text $line
  }
  if {$scaled == 0} {
    error "views: $rules: no table rows found"
  }
  set file [open $out w]
  puts -nonewline $file [join $text "\n"]
  close $file
  return $scaled
}

switch $view {
  lef {
    # The writer closes each occupied layer with one rectangle around all of
    # the level's shapes, which covers the keep-out and the pins' exits beyond
    # the die as well. The rectangle is cut back to the die less the
    # keep-outs (obstructions on every routing layer), and the few shapes
    # beyond the die are added one by one.
    set die [$block getDieArea]
    set routing_layers {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] == "ROUTING"} {
        lappend routing_layers [$layer getName]
      }
    }
    set obstruction_layers [dict create]
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      dict lappend obstruction_layers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        [[$box getTechLayer] getName]
    }
    set keepouts {}
    dict for {box layers} $obstruction_layers {
      if {[llength [lsort -unique $layers]] == [llength $routing_layers]} {
        lappend keepouts $box
      }
    }

    # The partition has no keep-out and leaves TopMetal1 open, since the top
    # joins its own straps to the partition's there. The chip joins the top's
    # straps from TopMetal2, so at the top TopMetal1 is closed like the
    # signal layers: the GDS carries TopMetal1 fill between the straps.
    if {$keepouts == {}} {
      set open_layers {TopMetal1 TopMetal2}
    } else {
      set open_layers {TopMetal2}
    }

    proc subtract {rects box} {
      lassign $box box_x_min box_y_min box_x_max box_y_max
      set pieces {}
      foreach rect $rects {
        lassign $rect x_min y_min x_max y_max
        if {$box_x_min >= $x_max || $box_x_max <= $x_min || $box_y_min >= $y_max || $box_y_max <= $y_min} {
          lappend pieces $rect
          continue
        }
        set inner_x_min [expr {max($x_min, $box_x_min)}]
        set inner_x_max [expr {min($x_max, $box_x_max)}]
        foreach piece [list \
            [list $x_min $y_min $box_x_min $y_max] \
            [list $box_x_max $y_min $x_max $y_max] \
            [list $inner_x_min $y_min $inner_x_max $box_y_min] \
            [list $inner_x_min $box_y_max $inner_x_max $y_max]] {
          lassign $piece piece_x_min piece_y_min piece_x_max piece_y_max
          if {$piece_x_max > $piece_x_min && $piece_y_max > $piece_y_min} {
            lappend pieces $piece
          }
        }
      }
      return $pieces
    }

    # Shapes of the level's wires by layer, in database units: the parts
    # outside the die, and every shape on the open layers
    set outside [dict create]
    set open_shapes [dict create]
    proc add_shape {layer x_min y_min x_max y_max} {
      global outside open_shapes die open_layers
      set name [$layer getName]
      if {[$layer getType] != "ROUTING"} {
        return
      }
      if {$name in $open_layers} {
        dict lappend open_shapes $name [list $x_min $y_min $x_max $y_max]
      }
      foreach piece [subtract [list [list $x_min $y_min $x_max $y_max]] \
          [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]] {
        dict lappend outside $name $piece
      }
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via == "NULL"} {
              set via [$sbox getBlockVia]
            }
            lassign [$sbox getViaXY] via_x via_y
            foreach box [$via getBoxes] {
              add_shape [$box getTechLayer] [expr {[$box xMin] + $via_x}] [expr {[$box yMin] + $via_y}] \
                [expr {[$box xMax] + $via_x}] [expr {[$box yMax] + $via_y}]
            }
          } else {
            add_shape [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
          }
        }
      }
      set wire [$net getWire]
      if {$wire == "NULL"} {
        continue
      }
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via == "NULL"} {
              set via [$shape getVia]
            }
            set layers [list [$via getBottomLayer] [$via getTopLayer]]
          } else {
            set layers [list [$shape getTechLayer]]
          }
          foreach layer $layers {
            add_shape $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          }
        }
      }
    }
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set boxes [$master getObstructions]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          set boxes [concat $boxes [$mpin getGeometry]]
        }
      }
      foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {$layer in $open_layers} {
          dict lappend open_shapes $layer [$inst getName]
        }
      }
    }

    # TopMetal2 is left to the next level, so the level must not draw on it.
    if {[dict exists $open_shapes TopMetal2]} {
      error "views: [llength [dict get $open_shapes TopMetal2]] shapes on TopMetal2, which the abstract leaves open"
    }

    proc lef_rects {rects} {
      global die
      set lines {}
      foreach rect $rects {
        lassign $rect x_min y_min x_max y_max
        lappend lines [format "      RECT %.3f %.3f %.3f %.3f ;" \
          [ord::dbu_to_microns [expr {$x_min - [$die xMin]}]] [ord::dbu_to_microns [expr {$y_min - [$die yMin]}]] \
          [ord::dbu_to_microns [expr {$x_max - [$die xMin]}]] [ord::dbu_to_microns [expr {$y_max - [$die yMin]}]]]
      }
      return $lines
    }

    write_abstract_lef -bloat_occupied_layers $layout_dir/$design.full.lef
    set full [open $layout_dir/$design.full.lef]
    set lines [split [read $full] "\n"]
    close $full

    # OBSTRUCTIONS BY LAYER
    # A layer whose rectangles need no change keeps the writer's lines.
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set obstruction_lines {}
    set in_obstruction 0
    set layer {}
    set layer_lines [dict create]
    set layer_rects [dict create]
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
      } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
      } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        dict set layer_lines $layer [list $line]
        dict set layer_rects $layer {}
      } elseif {$in_obstruction && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x_min y_min x_max y_max]} {
        dict lappend layer_lines $layer $line
        set rect {}
        foreach value [list $x_min $y_min $x_max $y_max] origin [list [$die xMin] [$die yMin] [$die xMin] [$die yMin]] {
          lappend rect [expr {[ord::microns_to_dbu $value] + $origin}]
        }
        dict lappend layer_rects $layer $rect
      } elseif {$in_obstruction} {
        error "views: unexpected line in the writer's obstructions: $line"
      }
    }
    dict for {layer rects} $layer_rects {
      if {$layer in $open_layers} {
        set blockages {}
        foreach obstruction [$block getObstructions] {
          set box [$obstruction getBBox]
          set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {[[$box getTechLayer] getName] == $layer && $corners ni $keepouts} {
            lappend blockages $corners
          }
        }
        if {$blockages != {}} {
          lappend obstruction_lines "    LAYER $layer ;" {*}[lef_rects $blockages]
        }
        continue
      }
      set closed {}
      foreach rect $rects {
        lassign $rect x_min y_min x_max y_max
        lappend closed [list [expr {max($x_min, [$die xMin])}] [expr {max($y_min, [$die yMin])}] \
          [expr {min($x_max, [$die xMax])}] [expr {min($y_max, [$die yMax])}]]
      }
      foreach keepout $keepouts {
        set closed [subtract $closed $keepout]
      }
      if {[dict exists $outside $layer]} {
        set pieces [lsort -unique [dict get $outside $layer]]
        foreach piece $pieces {
          lassign $piece x_min y_min x_max y_max
          set covered 0
          foreach other $pieces {
            lassign $other other_x_min other_y_min other_x_max other_y_max
            if {$other != $piece && $other_x_min <= $x_min && $other_y_min <= $y_min
                && $other_x_max >= $x_max && $other_y_max >= $y_max} {
              set covered 1
              break
            }
          }
          if {!$covered} {
            lappend closed $piece
          }
        }
      }
      if {$closed == $rects} {
        lappend obstruction_lines {*}[dict get $layer_lines $layer]
      } else {
        lappend obstruction_lines "    LAYER $layer ;" {*}[lef_rects $closed]
      }
    }

    # The next level's placer takes the same outline from the OVERLAP layer.
    if {$keepouts != {}} {
      set outline [list $die_box]
      foreach keepout $keepouts {
        set outline [subtract $outline $keepout]
      }
      set obstruction_lines [concat [list "    LAYER OVERLAP ;"] [lef_rects $outline] $obstruction_lines]
    }

    set lef [open $views_dir/$design.lef w]
    set in_obstruction 0
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
        puts $lef $line
        foreach obstruction_line $obstruction_lines {
          puts $lef $obstruction_line
        }
      } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
      }
      if {!$in_obstruction} {
        puts $lef $line
      }
    }
    close $lef
  }
  netlist {
    write_verilog -remove_cells $fill_cells $views_dir/$design.v
  }
  spef {
    # One extraction per corner, with that corner's rules and via resistance
    source [file join [file dirname [info script]] settings extraction.tcl]
    foreach {corner values} $extraction_corners {
      set rules $layout_dir/views_$corner.rules
      set rows [write_corner_rules $::env(RCX_RULES) $rules \
        [dict get $values wire_resistance] [dict get $values capacitance]]
      dict for {name resistance} [dict get $values via_resistance] {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
          error "views: no via layer $name"
        }
        $layer setResistance $resistance
      }
      extract_parasitics -ext_model_file $rules
      write_spef $views_dir/${design}_$corner.spef
      puts "views: $corner extracted with $rows rule rows scaled"
    }
  }
  sdc {
    # The mode's constraints as after the tree, on the slow corner's wires.
    # Writing them back resolves each port budget's reference pin, so the
    # view sources nothing.
    set ::clock_tree_built 1
    read_spef $views_dir/${design}_slow.spef
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    write_sdc $views_dir/$design.$::env(MODE).sdc
  }
  lib {
    # Each corner is written in a session of its own, with only that
    # corner's libraries and one extraction loaded.
    set corner $::env(CORNER)
    read_routed_constraints $::env(SDC)
    read_spef $::env(LIB_SPEF)
    write_timing_model -library_name ${design}_$corner $::env(LIB_OUT)
  }
  default {
    error "views: no view $view"
  }
}
