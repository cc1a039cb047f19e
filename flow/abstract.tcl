source [file join [file dirname [info script]] load.tcl]

# LIBERTY
# The views are written from a copy of the constraints without
# set_driving_cell, which would count the driver of the clock port into every
# arc of the model.
set sdc_in [open $::env(SDC)]
set sdc_out [open $layout_dir/abstract_$::env(CORNER).sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $layout_dir/abstract_$::env(CORNER).sdc
estimate_parasitics -placement

write_timing_model -library_name ${design}_$::env(CORNER) $layout_dir/${design}_$::env(CORNER).lib
