# ----------------------------------------------------------------------------
# layout_v6.sdc  Constraints for the layout of the 180 MHz grade (release 6.0)
# ----------------------------------------------------------------------------

# layout.sdc with the core clock at 5.55 ns and the two-cycle SRAM reads
set core_period 5.55

source constraints/layout.sdc
source constraints/reads_v6.sdc

# The BIST inputs' hold checks are against A_BIST_CLK, which shares A_CLK's
# net, so they are repaired against the same 0.05 ns more hold uncertainty
# as the functional inputs (layout.sdc).
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_clock_uncertainty -hold 0.10 [get_pins -hierarchical */A_BIST_CLK]
}
