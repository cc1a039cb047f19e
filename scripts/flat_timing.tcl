# LIBRARIES AND NETLISTS
# The partition is linked from its own netlist, not from its abstract and
# timing view, so that paths run through its registers and wires.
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

# Drivers left without parasitics, other than tie cells and unloaded pins
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin == {}} {
    continue
  }
  set inputs [get_lib_pins -quiet -of_objects [get_lib_cells -quiet */[get_property [$pin instance] ref_name]] \
    -filter "direction == input"]
  set net [get_nets -quiet -of_objects $pin]
  if {$inputs == {} || $net == {}} {
    continue
  }
  if {[get_pins -quiet -of_objects $net -filter "direction == input"] != {}
      || [get_ports -quiet -of_objects $net -filter "direction == output"] != {}} {
    lappend unannotated $name
  }
}
set file [open $::env(FLAT_REPORT).unannotated w]
puts $file [join $unannotated "\n"]
close $file

# CONSTRAINTS
# Behind a built tree the constraints propagate the clocks and take the port
# budgets from the registers' mean clock arrival.
if {$::env(FLAT_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_TREE)} {
  set_propagated_clock [all_clocks]
}

# SLACK
set side $::env(FLAT_SIDE)
set wns [sta::worst_slack -$side]
set tns [sta::total_negative_slack -$side]
set failing [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set crossing 0
foreach path_end $failing {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  if {[string match u_partition_* $start] != [string match u_partition_* $end]} {
    incr crossing
  }
}
report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end > $::env(FLAT_REPORT)
report_checks -path_delay $side -group_path_count 5 -fields {slew capacitance} >> $::env(FLAT_REPORT)

# PARTITION PORTS
# For each partition, the latest arrival at its data inputs and the earliest
# required time at its data outputs, both against the mean clock arrival at
# its own registers, which is where its port budgets are referred. Partition
# 0's port paths also go into the report.
set core_pins [all_registers -clock_pins -edge_triggered]
foreach instance $::env(FLAT_INSTANCES) {
  set clock_arrivals {}
  foreach pin $core_pins {
    if {[string first "$instance/" [get_full_name $pin]] == 0} {
      lappend clock_arrivals [get_property $pin arrival_${side}_rise]
    }
  }
  if {$clock_arrivals == {}} {
    error "flat ports: no register under $instance"
  }
  set reference [expr {[tcl::mathop::+ {*}$clock_arrivals] / [llength $clock_arrivals]}]
  set latest -1e9
  set earliest 1e9
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    set name [get_full_name $pin]
    if {[string match */core_clk $name] || [string match */scan_* $name] || [string match */test_mode $name]} {
      continue
    }
    if {[get_property $pin direction] == "input"} {
      lappend inputs $pin
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${side}_$edge]
        if {$arrival != "" && abs($arrival) < 1e6} {
          set latest [expr {max($latest, $arrival)}]
        }
      }
    } else {
      lappend outputs $pin
      foreach edge {rise fall} {
        set required [get_property $pin required_${side}_$edge]
        if {$required != "" && abs($required) < 1e6} {
          set earliest [expr {min($earliest, $required)}]
        }
      }
    }
  }
  set period [get_property [get_clocks core_clk] period]
  puts [format "flat ports: %s inputs %.4f outputs %.4f clock %.4f" $instance \
    [expr {$latest - $reference}] [expr {$period - ($earliest - $reference)}] $reference]
  if {$instance == [lindex $::env(FLAT_INSTANCES) 0]} {
    report_checks -path_delay $side -through $inputs -group_path_count 3 -endpoint_path_count 1 >> $::env(FLAT_REPORT)
    report_checks -path_delay $side -through $outputs -group_path_count 3 -endpoint_path_count 1 >> $::env(FLAT_REPORT)
  }
}

puts [format "flat slack: wns %.4f tns %.4f failing %d crossing %d unannotated %d" \
  $wns $tns [llength $failing] $crossing [llength $unannotated]]
