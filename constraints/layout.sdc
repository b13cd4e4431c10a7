# ----------------------------------------------------------------------------
# layout.sdc  Constraints for synthesis and layout
# ----------------------------------------------------------------------------

source constraints/func.sdc

# Synthesis and layout run with the scan enable free, so that the shift paths
# and the scan enable tree are timed at the core period and get hold repair.
# scan_mode stays at 0: it is static in both modes, and its clock gate and
# reset bypass paths are the same when it is 1.
unset_case_analysis [get_ports scan_en]

# The SRAMs' hold tables fall steeply with the slew at their inputs, which
# moves by tens of picoseconds between the repair's parasitics and the
# sign-off extraction. Their inputs are repaired against 0.05 ns more hold
# uncertainty than the flip-flops, which keep the specified 0.05 ns. Hold is
# repaired only on the built tree, so synthesis does not read the line.
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_clock_uncertainty -hold 0.10 [get_pins -hierarchical */A_CLK]
}
