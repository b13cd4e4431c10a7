# ----------------------------------------------------------------------------
# place_v6_done.tcl  Subarray columns released after global placement
# ----------------------------------------------------------------------------

# The columns of regions_v6.tcl only order the subarrays for the placer.
# Repair buffers and the tree join no group, and the legalizer would push
# them out of a column, so the columns go once the cells have their places.
# The read-register bands and the beam_cmd_ready region stay.
set block    [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  if { ![string match subarray_* [$group getName]] } continue
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  incr released
}
if { $released != 4 } {
  utl::error FLW 986 "Expected the four subarray columns after global placement, found $released."
}
utl::info FLW 987 "Subarray columns released after global placement."
