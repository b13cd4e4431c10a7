# ----------------------------------------------------------------------------
# signoff_corner.tcl  One corner read with the sign-off's timing set-up
# ----------------------------------------------------------------------------

# The routed layout from its DEF, the corner's cells, the sign-off's own
# parasitics of the corner and one mode's constraints, in the sign-off's
# order and settings: parasitics, constraints with the clock tree built,
# propagated clocks, on-chip variation, then the parasitics again.
proc read_signoff_corner {libs lefs def spef sdc} {
  foreach lib $libs {
    read_liberty $lib
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
  read_spef $spef
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc]
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  read_spef $spef
}
