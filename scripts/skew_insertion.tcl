source [file join [file dirname [info script]] .. flow load.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SKEW_SPEF)]} {
  read_spef $::env(SKEW_SPEF)
} else {
  estimate_parasitics -placement
}

# CLOCK ARRIVALS
# One line for each clock pin of a register or macro on the rising edge:
# clock, kind, pin, early and late arrival after the clock's own edge.
# Clock gates pass the clock on and are left out.
set file [open $::env(SKEW_REPORT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set edge [lindex [$clock waveform] 0]
  foreach pin [all_registers -clock $name -rise_clock $name -clock_pins -edge_triggered] {
    set inst [$pin instance]
    if {[get_property $inst is_clock_gate]} {
      continue
    }
    set master [[[ord::get_db_block] findInst [get_full_name $inst]] getMaster]
    set kind [expr {[$master isBlock] ? "macro" : "register"}]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $file [format "%s %s %s %.4f %.4f" $name $kind [get_full_name $pin] \
      [expr {$early - $edge}] [expr {$late - $edge}]]
  }
}
close $file
