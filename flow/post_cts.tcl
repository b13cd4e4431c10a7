# ----------------------------------------------------------------------------
# post_cts.tcl  Tap balance, constraints on the built tree, timing repair
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/clock_balance.tcl

# Port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement

# ---------------------------------------------------------------- fan-out of the clock nets

# The library's limit of 8 holds on every net of both trees: the clock
# ports, the trunk, the tree builder's buffers and the clock gates.
source $::env(FLOW_DIR)/netlist.tcl
set crowded {}
foreach net [[ord::get_db_block] getNets] {
  set driver [net_driver $net]
  if { $driver eq "" } continue
  if { [string match *dbBTerm* $driver] } {
    if { [$driver getName] ni {clk ring_clk} } continue
  } else {
    set inst [$driver getInst]
    if { ![regexp {^(clkbuf_|clk_trunk_|clk_tap_)} [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads > 8 } {
    lappend crowded "[$net getName] ($loads)"
  }
}
if { [llength $crowded] } {
  utl::error FLW 931 "Clock nets over a fan-out of 8: [lrange $crowded 0 9]"
}
