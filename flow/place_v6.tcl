# ----------------------------------------------------------------------------
# place_v6.tcl  Settings before global placement of release 6.0
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/place.tcl

# ---------------------------------------------------------------- subarray columns

# The subarray columns of the first placement (regions_v6.tcl) hold the
# correlators in lane order for this placement too.
set columns 0
foreach group [$block getGroups] {
  if { [string match subarray_* [$group getName]] } {
    incr columns
  }
}
if { $columns != 4 } {
  utl::error FLW 985 "Expected the four subarray columns of the first placement, found $columns."
}
