# TIMING CORNERS
# From the clock tree on, setup is repaired at the slow corner and hold at
# both, so each corner's libraries are read under its own name before the
# design is loaded.
set corners {}
foreach {corner libs} $::env(CORNER_LIBS) {
  lappend corners $corner
}
define_corners {*}$corners
set estimate_corners $corners
foreach {corner libs} $::env(CORNER_LIBS) {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
set ::env(LIB_FILES) {}
source [file join [file dirname [info script]] load.tcl]

# CONSTRAINTS
# The tree is built, so the port budgets are read again against the mean
# clock arrival. The scan enable is left free so that hold is also repaired
# on the shift paths, which the functional mode would hide. Its own paths
# belong to the shift mode and are not timed here.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports $::scan_enable]
  set_false_path -from [get_ports $::scan_enable]
}

# HOLD REPAIR
# Hold is padded with the cells of the technology's hold list alone: every
# other buffer is barred while the repair runs.
proc repair_hold {margin} {
  set file [open $::env(HOLD_CELLS_FILE)]
  set hold_cells [split [string trim [read $file]] "\n"]
  close $file
  set barred {}
  foreach cell [get_lib_cells -quiet {*/sg13g2_buf_* */sg13g2_dlygate*}] {
    if {[lsearch -exact $hold_cells [get_name $cell]] < 0} {
      lappend barred $cell
    }
  }
  if {$barred != {}} {
    set_dont_use $barred
  }
  repair_timing -hold -hold_margin $margin
  if {$barred != {}} {
    unset_dont_use $barred
  }
}

# SHIFT HOLD
# In shift the test muxes open paths that the functional constraints hold
# shut, from the reset ports to every clear. Hold is repaired once more under
# the shift constraints, which the functional ones then replace again. A
# second read adds to what the session holds, so the functional exceptions
# on the ports and the generated clocks, which the shift constraints lack,
# go first.
proc repair_shift_hold {margin} {
  unset_path_exceptions -from [all_inputs]
  foreach clock [all_clocks] {
    if {[$clock is_generated]} {
      delete_generated_clock $clock
    }
  }
  read_sdc $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  repair_hold $margin
  read_constraints
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own. buffer_ports leaves out
# the ports under case analysis, which switch in the shift mode, so any port
# still without one gets it by insert_buffer. Clock ports get none: each
# feeds its tree's root buffer. A buffer there stood ahead of the tree, which
# the builder wrapped in a tree of one sink, and cost 0.45 ns of insertion in
# the partition and 0.55 ns at the top (run 032).
proc buffer_every_port {} {
  set block [ord::get_db_block]
  buffer_ports -buffer_cell $::port_buffer_cell
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    if {[$bterm getIoType] == "INPUT"} {
      set loads [$net getITerms]
      set buffered [expr {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getType] == "CORE"
                          && [string match *buf* [[[[lindex $loads 0] getInst] getMaster] getName]]}]
    } else {
      set driver [$net getFirstOutput]
      set buffered [expr {$driver != "NULL" && [string match *buf* [[[$driver getInst] getMaster] getName]]}]
    }
    if {$buffered || [llength [$net getITerms]] == 0} {
      continue
    }
    set box [$bterm getBBox]
    insert_buffer -net [$net getName] -buffer_cell $::port_buffer_cell -buffer_name port_buffer \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    incr added
  }
  puts "ports: $added buffers inserted by hand"
}

# REGION MEMBERS
# Buffers that repair and the tree add join no group, and legalization keeps
# them out of the regions. A cell whose driver and loads all belong to one
# region's group joins it before each legalization.
proc join_groups {} {
  set block [ord::get_db_block]
  set joined 0
  foreach pass {1 2 3} {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] != "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set groups {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND"} {
          continue
        }
        if {[$net getBTermCount] > 0} {
          lappend groups NULL
        }
        foreach other [$net getITerms] {
          if {[$other getInst] != $inst} {
            lappend groups [[$other getInst] getGroup]
          }
        }
      }
      set groups [lsort -unique $groups]
      if {[llength $groups] == 1 && $groups != "NULL"} {
        [lindex $groups 0] addInst $inst
        incr joined
      }
    }
  }
  puts "regions: $joined cells join the group of their neighbours"
}

# REPORTS
proc worst_slack_at {corner delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
  if {$paths == {}} {
    return 0.0
  }
  set worst [get_property [lindex $paths 0] slack]
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Setup at the slow corner and hold at the fast one, with the worst paths of
# each, after a stage.
proc report_corner_timing {stage {count 30}} {
  global layout_dir
  set setup_wns [worst_slack_at slow max]
  set hold_wns [worst_slack_at fast min]
  set hold_slow [worst_slack_at slow min]
  set report [open $layout_dir/$stage.timing.rpt w]
  puts $report [format "wns %.3f\ntns %.3f" $setup_wns [sta::total_negative_slack -max]]
  puts $report [format "hold_wns %.3f\nhold_tns %.3f\nhold_wns_slow %.3f" $hold_wns [sta::total_negative_slack -min] $hold_slow]
  foreach {delay corner} {max slow min fast} {
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count $count \
                        -endpoint_path_count 1 -sort_by_slack] {
      puts $report [format "%s %.3f %s %s" [expr {$delay == "max" ? "path" : "hold_path"}] \
        [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  close $report
  puts [format "%s: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast), %.3f ns (slow)" \
    $stage $setup_wns $hold_wns $hold_slow]
}

# Insertion delay and skew of every clock at both corners, over the clock
# pins of the registers alone: report_clock_skew also counts the clock gates'
# enables and the macros.
proc report_clock_tree {stage} {
  global layout_dir corners
  set report [open $layout_dir/$stage.clock.rpt w]
  puts $report "clock corner registers latency_min latency_mean latency_max skew"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins {}
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
      set cell [get_cells -of_objects $pin]
      if {![get_property $cell is_macro] && ![string match *lgcp* [get_property [get_lib_cells -of_objects $cell] name]]} {
        lappend pins $pin
      }
    }
    foreach corner $corners {
      set times {}
      foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
        if {[regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late] && [string is double $late]} {
          lappend times [expr {($early + $late) / 2}]
        }
      }
      if {$times == {}} {
        continue
      }
      set times [lsort -real $times]
      puts $report [format "%s %s %d %.3f %.3f %.3f %.3f" $name $corner [llength $times] [lindex $times 0] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] \
        [expr {[lindex $times end] - [lindex $times 0]}]]
    }
  }
  close $report
}

# ROUTING RESULT
# The router's violations, as its report lists them, and the antenna
# violations that check_antennas returned. Either stops the flow.
proc check_routed {stage antenna_violations} {
  global layout_dir
  set violations 0
  set file [open $layout_dir/$stage.drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $file
  puts "$stage: $violations routing violations, $antenna_violations antenna violations"
  if {$violations > 0 || $antenna_violations > 0} {
    error "$stage: the route is not clean"
  }
}

# EXTRACTION
# Routed stages are timed on extracted wires. The kit's rules are nominal,
# so each corner reads them with its capacitance scaled by the spread of the
# kit's minimum and maximum rule sets. The database must be written first,
# because extraction drops the router's patches.
proc extract_corners {stage} {
  global layout_dir rc_scale corners
  set_extraction_vias
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $layout_dir/$stage.spef
  foreach corner $corners {
    scale_spef $layout_dir/$stage.spef $layout_dir/$stage.$corner.spef [dict get $rc_scale $corner]
    read_spef -corner $corner $layout_dir/$stage.$corner.spef
  }
}
