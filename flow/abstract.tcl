source [file join [file dirname [info script]] load.tcl]

# LEF
# The only TopMetal1 shapes of the partition are its supply straps, which the
# top's straps run over. The obstruction that the writer puts over the whole
# layer is therefore taken out, or the top's straps would short with it.
if {![info exists ::env(CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $layout_dir/$design.full.lef
  set full [open $layout_dir/$design.full.lef]
  set lef [open $layout_dir/$design.lef w]
  set in_obstruction 0
  set skip 0
  foreach line [split [read $full] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer == "TopMetal1"}]
    }
    if {!($in_obstruction && $skip)} {
      puts $lef $line
    }
  }
  close $full
  close $lef
  exit
}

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
