# ----------------------------------------------------------------------------
# post_grt.tcl  Detailed routing starts only on a nearly met design
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- overflow

# The global router goes on when an edge is over its adjusted capacity but
# still has free tracks, and leaves a marker for each such edge. Detailed
# routing starts only with none.
set overflow 0
foreach category [[ord::get_db_block] getMarkerCategories] {
  if { [$category getName] eq "Global route" } {
    incr overflow [$category getMarkerCount]
  }
}
if { $overflow > 0 } {
  utl::error FLW 963 "Global routing left $overflow gcell edges over capacity; the run stops before detailed routing."
}
utl::info FLW 964 "Global routing left no gcell edge over capacity."

# ---------------------------------------------------------------- setup
# Global routing already stops where tracks run short. A setup miss beyond
# the floor at this point is not closed by the repair on extracted wires,
# so the run stops here instead of spending the detailed route on it.

estimate_parasitics -global_routing
set worst [worst_slack -max]
utl::info FLW 961 [format "Setup slack on global routes: %.3f ns (floor %.3f ns)." $worst $::env(GRT_SLACK_FLOOR)]
if { $worst < $::env(GRT_SLACK_FLOOR) } {
  utl::error FLW 962 [format "Setup slack %.3f ns on global routes is under the floor; the run stops before detailed routing." $worst]
}
