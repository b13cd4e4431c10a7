# ----------------------------------------------------------------------------
# place.tcl  Checks and settings before global placement
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/clock_gates.tcl

# ---------------------------------------------------------------- constraints

# The scan chains are stitched by now, so every endpoint of the final netlist
# must be timed: a port without a delay, an unclocked register, a loop or an
# untimed endpoint stops the flow.
with_output_to_variable setup_report { check_setup -verbose }
if { [string match *Warning* $setup_report] } {
  puts $setup_report
  utl::error FLW 861 "The constraints leave parts of the design untimed."
}

# ---------------------------------------------------------------- SRAM read registers

# The SRAM's read access takes most of the period, so each read data bit is
# registered beside its macro: the registers that the data pins drive are
# held in a band of rows just outside the halo on the macro's pin side.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(SRAM_HALO) * $dbu)}]
set band  [expr {round(30.0 * $dbu)}]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  set box [$inst getBBox]
  if { [$inst getOrient] eq "R0" } {
    set y1 [expr {[$box yMin] - $halo}]
    set y0 [expr {$y1 - $band}]
  } else {
    set y0 [expr {[$box yMax] + $halo}]
    set y1 [expr {$y0 + $band}]
  }
  set region [odb::dbRegion_create $block "[$inst getName]_read"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
  set group [odb::dbGroup_create $region "[$inst getName]_read"]

  set registers 0
  foreach iterm [$inst getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } continue
    foreach reader [[$iterm getNet] getITerms] {
      if { [[$reader getMTerm] getName] eq "D" && [[[$reader getInst] getMaster] isSequential] } {
        $group addInst [$reader getInst]
        incr registers
      }
    }
  }
  utl::info FLW 862 "[$inst getName]: $registers read registers held beside the macro."
}
