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
# The timer stops at a register's clear by default. With CLEAR_ARCS set, the
# asserting edge also runs on through the clear-to-output arcs.
set sta_preset_clear_arcs_enabled $::env(CLEAR_ARCS)
set ::clock_tree_built 1
read_sdc $::env(RESET_SDC)
set_propagated_clock [all_clocks]

# ENDPOINTS
# Every endpoint of each reset port, side and edge: how it is timed, the
# check, what the endpoint's cell is, and whether case analysis holds one of
# the cell's inputs, as at the test muxes.
proc cell_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set lib_cell [get_lib_cells -of_objects $cell]
  if {[get_property $cell is_clock_gate]} {
    return clock_gate
  } elseif {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    return memory
  } elseif {[get_property $cell is_sequential]} {
    return register
  } elseif {[get_lib_pins -quiet -of_objects $lib_cell -filter "direction == output"] == {}} {
    return antenna
  }
  return gate
}

proc held {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {[sta::pin_sim_logic_value $input] in {0 1}} {
      return 1
    }
  }
  return 0
}

foreach port [get_ports $::env(RESET_PORTS)] {
  set name [get_full_name $port]
  foreach side {max min} {
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -path_delay $side -${edge}_from $port -group_path_count 10000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$path_end is_path_delay]} {
          set kind bounded
        } elseif {[$path_end is_check]} {
          set kind check
        } elseif {[$path_end is_output_delay]} {
          set kind output
        } else {
          set kind other
        }
        set role [$path_end check_role]
        set pin [get_property $path_end endpoint]
        set clock [get_property $path_end endpoint_clock]
        puts [format "resets end %s %s %s %s %s %s %d %s %s %.4f" $name $side $edge $kind $role [cell_kind $pin] \
          [held $pin] [expr {$clock == "NULL" || $clock == "" ? "none" : [get_name $clock]}] [get_full_name $pin] \
          [get_property $path_end slack]]
      }
    }
  }
}
puts "resets done"
