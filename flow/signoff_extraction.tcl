set design $::env(DESIGN)
set layout_dir $::env(LAYOUT_DIR)

# LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $layout_dir/final.def

# EXTRACTION
# The sign-off extracts once with the kit's nominal rules and the slow
# corner's via resistance, and scales only the capacitance for each corner.
source [file join [file dirname [info script]] settings extraction.tcl]
dict for {name resistance} [dict get $extraction_corners slow via_resistance] {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
    error "extraction: no via layer $name"
  }
  $layer setResistance $resistance
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $layout_dir/signoff_extraction.spef

set file [open $layout_dir/signoff_extraction.spef]
set text [read $file]
close $file
foreach {corner values} $extraction_corners {
  set scaled $text
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $values capacitance] PF" scaled] != 1} {
    error "extraction: the nominal SPEF has no capacitance unit of 1 PF to scale"
  }
  set file [open $layout_dir/signoff_extraction_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
  puts "extraction: $corner written with capacitance [dict get $values capacitance]"
}
