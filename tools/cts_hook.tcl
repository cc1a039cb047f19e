# Clock-tree hook of the router, sourced by the clock-tree stage after the
# tree is built (CTS_HOOK in tools.mk). It evens out the built tree against
# the level's slew and skew aims (cts_max_slew, cts_max_skew in the level's
# settings) with the router's own command, which OpenROAD does not have.
repair_clock_tree -max_slew $cts_max_slew -max_skew $cts_max_skew
