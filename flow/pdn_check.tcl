# ----------------------------------------------------------------------------
# pdn_check.tcl  Supply connections after the power grid
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/supply_check.tcl

# The cells are not placed yet; the macros and the grid itself are checked.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
