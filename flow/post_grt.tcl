# ----------------------------------------------------------------------------
# post_grt.tcl  Detailed routing starts only on a nearly met design
# ----------------------------------------------------------------------------
# Global routing already stops where tracks run short. A setup miss beyond
# the floor at this point is not closed by the repair on extracted wires,
# so the run stops here instead of spending the detailed route on it.

estimate_parasitics -global_routing
set worst [worst_slack -max]
utl::info FLW 961 [format "Setup slack on global routes: %.3f ns (floor %.3f ns)." $worst $::env(GRT_SLACK_FLOOR)]
if { $worst < $::env(GRT_SLACK_FLOOR) } {
  utl::error FLW 962 [format "Setup slack %.3f ns on global routes is under the floor; the run stops before detailed routing." $worst]
}
