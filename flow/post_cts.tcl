# ----------------------------------------------------------------------------
# post_cts.tcl  Constraints on the built tree, then timing repair
# ----------------------------------------------------------------------------

# Port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
