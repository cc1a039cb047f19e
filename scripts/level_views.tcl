source [file join [file dirname [info script]] .. flow load.tcl]

write_verilog $::env(VIEW_NETLIST)

# Parasitics estimated from the placement, for a level that has no extraction yet
if {[info exists ::env(VIEW_SPEF)]} {
  estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
}
