# The ECO's cells, placed as the ECO stage places them, written out with
# every old wire in place for the trial of eco/held_route.py
source flow/timing.tcl
source eco/eco_cells.tcl
write_def $::env(ECO_PLACED_DEF)
