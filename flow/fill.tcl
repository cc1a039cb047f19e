source [file join [file dirname [info script]] load.tcl]

# FILL
# Plain fill cells only: the decap cells break the kit's Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area

write_stage 10_fill
