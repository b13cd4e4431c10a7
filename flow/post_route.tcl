# ----------------------------------------------------------------------------
# post_route.tcl  Timing repair on the extracted routed design
# ----------------------------------------------------------------------------
# Hold into the SRAMs binds here: their data pins need up to 0.9 ns of hold
# at the slow corner, and the routed wires and the extracted clock tree move
# those paths by several tenths of a nanosecond from the global-route
# estimate that the last repair used. Each round repairs on extracted
# parasitics, routes the changed nets again and extracts again.

define_process_corner -ext_model_index 0 X
repair_routed_timing \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -hold_margin  $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
