# Every port's latest and earliest paths at the slow corner, with the nets
# they pass and their clock paths, on the release's routed top
source $::env(SETTINGS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set report $::env(PATHS_REPORT)
file delete $report
foreach port [get_ports *] {
  set input [expr {[get_property $port direction] == "input"}]
  if {$input && [lsearch -exact $clock_ports [get_full_name $port]] >= 0} {
    continue
  }
  set side [expr {$input ? "-from" : "-to"}]
  report_checks $side $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {net} -digits 5 >> $report
}
