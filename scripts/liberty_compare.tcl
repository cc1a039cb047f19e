# LIBRARIES AND NETLISTS
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

# PARASITICS
# At the top, the partition's extraction goes into each of its instances.
foreach instance $::env(FLAT_INSTANCES) {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# CONSTRAINTS
# The copy of the functional constraints from which the model's arcs can be
# compared: no driving cell, and no exception that the model leaves out.
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]

# The model's first table entry: no slew at any input and no load beyond
# the pin at any output
set_input_transition 0 [all_inputs]
set_load 0 [all_outputs]

set out $::env(COMPARE_OUT)

# PORTS
set clock_ports {}
set port_clocks [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[get_ports -quiet $name] == {}} {
      continue
    }
    if {[$clock is_generated]} {
      dict set port_clocks $name $clock
    } else {
      lappend clock_ports $name
    }
  }
}
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    puts "compare port $name clock"
  } else {
    puts "compare port $name input"
    lappend data_inputs $port
  }
}
set outputs [all_outputs]
foreach port $outputs {
  puts "compare port [get_full_name $port] output"
}

# Every launch must come from a rising edge at time zero, or the output
# arrivals below would carry the edge time.
foreach clock [all_clocks] {
  if {[lindex [$clock waveform] 0] != 0} {
    error "compare: clock [get_name $clock] does not rise at time zero"
  }
  set falling [all_registers -fall_clock $clock]
  if {$falling != {}} {
    error "compare: [llength $falling] registers on the falling edge of [get_name $clock]"
  }
}

# INPUT CHECKS
# Zero input delay against each port clock in turn, so that launch and
# capture edges stay close to time zero, where the report's four digits
# resolve a picosecond. Each path is read as data arrival from the port, less
# the capture clock's arrival from its own port, plus the library check.
unset_output_delay $outputs
foreach clock_port $clock_ports {
  unset_input_delay $data_inputs
  set_input_delay 0 -clock [get_clocks $clock_port] $data_inputs
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        report_checks -path_delay $side -${edge}_from $port -group_path_count 100000 -endpoint_path_count 4 \
          -format json > $out/[string map {[ _ ] _} $name].$clock_port.$edge.$side.json
      }
    }
  }
}

# OUTPUT ARRIVALS
# The model's delay arcs carry no derate, which the next level applies to
# them as to any cell, so the outputs are read at nominal delay.
unset_input_delay $data_inputs
unset_timing_derate
foreach port $outputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    # A clock output falls with its clock's falling edge
    set start 0
    if {[dict exists $port_clocks $name] && $edge == "fall"} {
      set start [expr {[lindex [[dict get $port_clocks $name] waveform] 1] * 1e9}]
    }
    foreach side {max min} {
      set arrival [get_property $port arrival_${side}_$edge]
      if {$arrival == "" || abs($arrival) > 1e6} {
        puts "compare output $name $edge $side none"
      } else {
        puts [format "compare output %s %s %s %.5f" $name $edge $side [expr {$arrival - $start}]]
      }
    }
  }
}
puts "compare done"
