source [file join [file dirname [info script]] load.tcl]
set faults {}

# CONSTRAINTS
# Every warning of the constraint reader counts, since an object that is not
# found leaves its constraint matching nothing.
utl::teeStringBegin
read_sdc $::env(SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {^\[(WARNING|ERROR) } $line]} {
    lappend faults "constraints: $line"
  }
}
utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> text]} {
    lappend faults "constraint check: $text"
  }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] != "FIRM"} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$box xMin] % [$tech getManufacturingGrid] || [$box yMin] % [$tech getManufacturingGrid]} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string compare $name [$other getName]] < 0
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}

# LEGAL PLACEMENT
# The cells are legalized here, and not saved, so that the placement and
# supply checks see every cell on its row.
detailed_placement
if {[catch {check_placement -verbose -report_file_name $layout_dir/ci_placement.rpt} message]} {
  lappend faults "placement: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $layout_dir/ci_$net.rpt} message]} {
    lappend faults "supply net $net: $message"
  }
}

set report [open $layout_dir/ci_checks.rpt w]
foreach fault $faults {
  puts $report $fault
}
close $report
if {[llength $faults] > 0} {
  puts "ci checks: [llength $faults] faults, the first: [lindex $faults 0]"
  exit 1
}
puts "ci checks: constraints, macros, supplies and placement pass"
