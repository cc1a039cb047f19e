# WRAPPER
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design chip_wrapper

# CHIP CLOCKS
# Ideal wires from the wrapper's ports, so that each clock edge reaches the
# block's clock pin at its own time
foreach {name period fall} $::env(CHECK_CLOCKS) {
  create_clock -name chip_$name -period $period -waveform [list 0 $fall] [get_ports $name]
}

# GENERATED LINES
set cem u_cem
set cem_mode $::env(CHECK_MODE)
source $::env(CHECK_CHIP_SDC)
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]
set_load 0 [all_outputs]

# RESET PINS
# Each edge of a timed pin at the latest and at the earliest switching that
# the block's input delays allow
foreach {name clock rise fall} $::env(CHECK_RESETS) {
  set_input_delay -max -rise $rise -clock chip_$clock [get_ports $name]
  set_input_delay -max -fall $fall -clock chip_$clock -add_delay [get_ports $name]
}
foreach {name clock rise fall} $::env(CHECK_RESETS_MIN) {
  set_input_delay -min -rise $rise -clock chip_$clock -add_delay [get_ports $name]
  set_input_delay -min -fall $fall -clock chip_$clock -add_delay [get_ports $name]
}
foreach {check side variable} {reset max CHECK_RESETS reset_min min CHECK_RESETS_MIN} {
  foreach {name clock rise fall} $::env($variable) {
    foreach edge {rise fall} {
      set path_ends [find_timing_paths -path_delay $side -${edge}_from [get_ports $name] -group_path_count 1]
      if {[llength $path_ends] != 1 || ![[lindex $path_ends 0] is_path_delay]} {
        error "check: no single $side delay path from $name ($edge)"
      }
      puts [format "check %s %s %s %.6f" $check $name $edge [get_property [lindex $path_ends 0] slack]]
    }
  }
}

# An asynchronous pin, driven on its clock, must leave no timed path.
foreach {name clock} $::env(CHECK_RESETS_ASYNC) {
  set_input_delay 0 -clock chip_$clock [get_ports $name]
  foreach side {max min} {
    foreach edge {rise fall} {
      set timed [llength [find_timing_paths -path_delay $side -${edge}_from [get_ports $name] -group_path_count 1]]
      puts [format "check async %s %s %s" $name ${side}_$edge [expr {$timed ? "timed" : "none"}]]
    }
  }
}

# FORWARDED-CLOCK PINS
# No external delay, so that the slack shows the edges that the timer pairs
foreach variable $::env(CHECK_PIN_GROUPS) {
  set clock [regsub {_(inputs|outputs)$} $variable {}]
  set pins [set $variable]
  set ports [get_ports [lmap pin $pins {string range [get_full_name $pin] [string length $cem/] end}]]
  if {[string match *_inputs $variable]} {
    set_input_delay 0 -clock [get_clocks $clock] $ports
    set through [list -to $pins]
  } else {
    set_output_delay 0 -clock [get_clocks $clock] $ports
    set through [list -through $pins]
  }
  foreach {check side} {setup max hold min} {
    set path_ends [find_timing_paths -path_delay $side {*}$through -group_path_count 1]
    if {$path_ends == {}} {
      error "check: no $check path on $variable"
    }
    set worst [lindex [lsort -real -index 0 [lmap path_end $path_ends {
      list [get_property $path_end slack] [get_name [get_property $path_end startpoint_clock]] \
        [get_name [get_property $path_end endpoint_clock]] [expr {[$path_end target_clk_time] * 1e9}]
    }]] 0]
    lassign $worst slack from to edge
    puts [format "check pins %s %s %.6f %s>%s@%.3f" $variable $check $slack $from $to $edge]
  }
}
puts "check done"
