# ----------------------------------------------------------------------------
# place_v4.tcl  Settings before global placement of the 2:1 derivative
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/place.tcl

# ---------------------------------------------------------------- beam_cmd_ready registers

# beam_cmd_ready leaves 1.75 ns of the period after its input delay, and the
# scheduler registers that it reaches through logic were placed with the
# rest of the scheduler, about 450 um north of the pin (run v4a). They are
# held in a region behind the south pins, between the halos of metric banks
# 1 and 2, so that only their other inputs, which start at registers with a
# whole period, cross that distance.
set port_name beam_cmd_ready
set depth     $::env(PORT_REGION_DEPTH)

proc cone_registers {net seen} {
  upvar $seen visited
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    set inst [$iterm getInst]
    if { [info exists visited([$inst getName])] } continue
    set visited([$inst getName]) 1
    if { [[$inst getMaster] isSequential] } {
      if { [[$iterm getMTerm] getName] eq "D" } {
        lappend found $inst
      }
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend found {*}[cone_registers [$output getNet] visited]
      }
    }
  }
  return $found
}

array set visited {}
set registers [cone_registers [[$block findBTerm $port_name] getNet] visited]
if { [llength $registers] == 0 } {
  utl::error FLW 891 "No register takes $port_name."
}

set south_gap {}
foreach inst [$block getInsts] {
  if { [regexp {u_metric([12])\.} [$inst getName] -> index] && [[$inst getMaster] isBlock] } {
    dict set south_gap $index [$inst getBBox]
  }
}
set core   [$block getCoreArea]
set x0     [expr {[[dict get $south_gap 1] xMax] + $halo}]
set x1     [expr {[[dict get $south_gap 2] xMin] - $halo}]
set y0     [$core yMin]
set y1     [expr {$y0 + round($depth * $dbu)}]
set region [odb::dbRegion_create $block "${port_name}_registers"]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group  [odb::dbGroup_create $region "${port_name}_registers"]
foreach inst $registers {
  $group addInst $inst
}
utl::info FLW 892 "[llength $registers] registers of $port_name held within [format %.1f [expr {($y1 - $y0) / double($dbu)}]] um of the south edge."
