# LIBRARIES AND NETLISTS
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP)

# PARASITICS
foreach instance $::env(FLAT_INSTANCES) {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# CONSTRAINTS
# The mode's own constraints with every exception, and no slew at the ports,
# as at the model's first table entry
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC)
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]

# CLOCKS
# Every clock must rise at time zero, so that a port's arrival counts from the
# edge at its clock pin.
set clock_ports {}
foreach clock [all_clocks] {
  set waveform [$clock waveform]
  if {[lindex $waveform 0] != 0} {
    error "chip: clock [get_name $clock] does not rise at time zero"
  }
  set sources {}
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    lappend sources $name
    if {[get_ports -quiet $name] != {} && ![$clock is_generated]} {
      lappend clock_ports $name
    }
  }
  puts [format "chip clock %s %.6f %.6f %.6f %d %s" [get_name $clock] [expr {[$clock period] * 1e9}] \
    [expr {[lindex $waveform 0] * 1e9}] [expr {[lindex $waveform 1] * 1e9}] [$clock is_generated] [join $sources ,]]
}

foreach port [all_outputs] {
  puts "chip output [get_full_name $port]"
}

# PORT CLOCKS
# For each data port, every pair of clocks that its paths join: the clock of
# the external delay and the clock of the registers inside
set resets [get_ports $::env(CHIP_RESETS)]
set reset_names [lmap port $resets {get_full_name $port}]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in $reset_names} {
    continue
  }
  foreach clock [all_clocks] {
    foreach path_end [find_timing_paths -path_delay max -from $port -to $clock -group_path_count 1] {
      puts "chip path $name input [get_name $clock] [get_name [get_property $path_end startpoint_clock]]"
    }
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    foreach path_end [find_timing_paths -path_delay max -from $clock -to $port -group_path_count 1] {
      puts "chip path $name output [get_name $clock] [get_name [get_property $path_end endpoint_clock]]"
    }
  }
}

# RESET PORTS
# The worst path from each reset port and edge, with the port's own arrival,
# which is where the port switches against the clock edge at its clock pin.
# A port that the mode bounds has no hold path; one that it times like data
# has the earliest switching of its least input delay.
foreach port $resets {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set found 0
    foreach path_end [find_timing_paths -path_delay max -${edge}_from $port -group_path_count 1] {
      set points [get_property $path_end points]
      set start [lindex $points 0]
      if {[get_full_name [get_property $start pin]] != $name} {
        error "chip: a path from $name starts at [get_full_name [get_property $start pin]]"
      }
      puts [format "chip reset %s %s %s %d %.6f %.6f %.6f %.6f %s" $name $edge \
        [get_full_name [get_property $path_end endpoint]] [$path_end is_path_delay] \
        [get_property $start arrival] [get_property $path_end slack] \
        [expr {[$path_end data_required_time] * 1e9}] [expr {[$path_end margin] * 1e9}] \
        [get_name [get_property $path_end startpoint_clock]]]
      incr found
    }
    if {!$found} {
      puts "chip reset $name $edge none"
    }
    set found 0
    foreach path_end [find_timing_paths -path_delay min -${edge}_from $port -group_path_count 1] {
      set start [lindex [get_property $path_end points] 0]
      puts [format "chip reset_min %s %s %s %.6f %.6f" $name $edge \
        [get_full_name [get_property $path_end endpoint]] [get_property $start arrival] [get_property $path_end slack]]
      incr found
    }
    if {!$found} {
      puts "chip reset_min $name $edge none"
    }
  }
}
puts "chip done"
