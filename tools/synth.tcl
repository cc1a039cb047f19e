set options [dict create -blackbox {} -async_reset {} -margin 0.0]
while {[string match -* [lindex $argv 0]]} {
    set argv [lassign $argv key value]
    if {$key in {-blackbox -async_reset}} {
        dict lappend options $key $value
    } else {
        dict set options $key $value
    }
}
foreach key {-top -out -sdc -tech -rc -threads} {
    if {![dict exists $options $key]} { error "synth.tcl: $key is missing" }
}
set top [dict get $options -top]
set out [dict get $options -out]
set tech [dict get $options -tech]
set rtl_files $argv
file mkdir $out
set_thread_count [dict get $options -threads]

# LIBRARIES
# Cells first, since the first library sets the units.
read_liberty $tech/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty [glob $tech/lib/RM_IHPSG13_*_slow_1p08V_125C.lib]
read_lef $tech/lef/sg13g2_tech.lef $tech/lef/sg13g2_stdcell.lef
read_lef [glob $tech/lef/RM_IHPSG13_*.lef]
flow_source [dict get $options -rc]

set channel [open $tech/synth_dont_use.txt]
set_dont_use [split [string trim [read $channel]] "\n"]
close $channel

# The scan clock gate is barred from the router's repair but is the gate that synthesis infers.
set_dont_use -unless_named sg13g2_slgcp_1

# DESIGN
set rtl_options [list -top $top -ignore_assertions]
foreach module [dict get $options -blackbox] { lappend rtl_options -blackbox $module }
read_rtl {*}$rtl_options {*}$rtl_files

# Registers keep their names and polarity, so that the netlist can be paired with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8

read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# The set_max_delay on an asynchronous reset port reaches every clear of its
# domain through the reset synchronizer, and a register whose clear lies on
# such a path keeps its enable multiplexer (SEQ-011 counted 0 gates at the
# top). Synthesis drops the bound's setup side from these ports, so that
# their paths are timed as ordinary recovery checks. Layout and sign-off read
# the bound as written.
set reset_ports [dict get $options -async_reset]
if {[llength $reset_ports]} {
    unset_path_exceptions -setup -from [get_ports $reset_ports]
}

# Every clocked endpoint is built with this much setup time to spare, which
# is what placement and the clock tree take from it later.
set margin [dict get $options -margin]
if {$margin > 0} {
    set_path_margin -setup $margin -to [all_clocks]
}

# SYNTHESIS
synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/electrical.txt
report_estimate -path_count 4 > $out/estimate.txt
write_netlist $out/synth.v
write_register_record $out/registers.tsv
write_hints $out/hints
if {![llength [dict get $options -blackbox]]} {
    write_reference -findings $out/reference.findings $out/reference.v
}

# SUMMARY
# The estimate counts wires, the clock tree and port buffers, and the margin
# is added back. The per-clock figures time the netlist as it stands, with
# ideal clocks and wires by fan-out, once the margin is taken off.
set channel [open $out/estimate.txt]
set worst ""
foreach {match slack} [regexp -all -inline {slack (-?[0-9.]+)} [read $channel]] {
    if {$worst eq "" || $slack < $worst} { set worst $slack }
}
close $channel
if {$worst eq ""} { error "synth.tcl: no slack in $out/estimate.txt" }

if {$margin > 0} {
    unset_path_exceptions -setup -to [all_clocks]
}
set clock_slacks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -path_count 1 -format end -to $clock > $out/clock_$name.txt
    set channel [open $out/clock_$name.txt]
    if {[regexp {slack (-?[0-9.]+)} [read $channel] match slack]} { lappend clock_slacks $name $slack }
    close $channel
}

set channel [open $out/summary.txt w]
puts $channel "cells [llength [get_cells *]]"
puts $channel "registers [llength [all_registers -cells]]"
puts $channel "margin $margin"
puts $channel "estimated_slack $worst"
puts $channel [format "setup_wns %.3f" [expr {$worst + $margin}]]
foreach {name slack} $clock_slacks {
    puts $channel [format "setup_slack_%s %.3f" $name $slack]
}
close $channel
