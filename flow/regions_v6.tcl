# ----------------------------------------------------------------------------
# regions_v6.tcl  Subarray columns and port registers of release 6.0
# ----------------------------------------------------------------------------

# One capture memory and one metric memory serve all four subarrays, so no
# macro ties a correlator to its lane, and the first trial's placer put the
# correlators out of lane order (correlator 2 at the west end, the
# combiners of 1 and 2 crossed over). Each subarray, its correlator and its
# metric unit with the logic that feeds their registers, is therefore held
# in the column under its lane while the placer spreads the cells. The
# columns are released again after global placement (place_v6_done.tcl), so
# that repair, legalization and the tree place freely.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {round($::env(SRAM_HALO) * $dbu)}]
set band  [expr {round(30.0 * $dbu)}]

# ---------------------------------------------------------------- members

# Registers of u_corrN and u_metricN, then the logic behind them, taken
# breadth first for all four subarrays at once so that shared logic goes to
# the nearest.
array set member {}
set frontier {}
foreach inst [$block getInsts] {
  if { [regexp {^u_(?:corr|metric)([0-3])\.} [$inst getName] -> index] && [[$inst getMaster] isSequential] } {
    set member([$inst getName]) $index
    lappend frontier $inst
  }
}
while { [llength $frontier] > 0 } {
  set next {}
  foreach inst $frontier {
    set index $member([$inst getName])
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } continue
      if { [[$iterm getNet] getSigType] in {CLOCK POWER GROUND} } continue
      foreach driver [[$iterm getNet] getITerms] {
        if { ![$driver isOutputSignal] } continue
        set source [$driver getInst]
        set master [$source getMaster]
        if { [$master isSequential] || [$master isBlock] || [info exists member([$source getName])] } continue
        set member([$source getName]) $index
        lappend next $source
      }
    }
  }
  set frontier $next
}

array set area {0 0.0 1 0.0 2 0.0 3 0.0}
array set cells {0 {} 1 {} 2 {} 3 {}}
foreach name [array names member] {
  set inst   [$block findInst $name]
  set master [$inst getMaster]
  set index  $member($name)
  lappend cells($index) $inst
  set area($index) [expr {$area($index) + double([$master getWidth]) * [$master getHeight]}]
}

# ---------------------------------------------------------------- columns

# Each column holds its subarray's cells at SUBARRAY_DENSITY. Subarrays 0
# and 3 take the ends of the strip, under lanes 0 and 3. Subarray 1 takes
# the rows above the metric memory and, as far as it needs more, the rows
# west of its halo; subarray 2 the rows east of the capture memory's halo
# and, as far as it needs more, the rows under the capture memory next to
# that halo. The rows between the columns, in the channel and under the
# capture memory are left to the rest of the block. Areas are in dbu
# squared.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  set box [$inst getBBox]
  if { [string match u_capture.* [$inst getName]] } {
    set capture_x1 [expr {[$box xMax] + $halo}]
    set capture_y0 [expr {[$box yMin] - $halo - $band}]
  } elseif { [string match u_metric_memory.* [$inst getName]] } {
    set metric_x0 [expr {[$box xMin] - $halo}]
    set metric_x1 [expr {[$box xMax] + $halo}]
    set metric_y1 [expr {[$box yMax] + $halo + $band}]
  }
}
if { ![info exists capture_x1] || ![info exists metric_x0] } {
  utl::error FLW 981 "The capture and metric memories must be placed before the subarray columns."
}
set density $::env(SUBARRAY_DENSITY)
set x0      [$core xMin]
set x1      [$core xMax]
set y0      [$core yMin]
set y1      [$core yMax]
set height  [expr {double($y1 - $y0)}]

set west_0 [expr {round($x0 + $area(0) / $density / $height)}]
set above  [expr {double($metric_x1 - $metric_x0) * ($y1 - $metric_y1)}]
set west_1 [expr {round($metric_x0 - max(0.0, $area(1) / $density - $above) / $height)}]
set east_3 [expr {round($x1 - $area(3) / $density / $height)}]
set beside [expr {double($east_3 - $capture_x1) * $height}]
set under  [expr {round(max(0.0, $area(2) / $density - $beside) / ($capture_y0 - $y0))}]
if { $west_0 > $west_1 } {
  utl::error FLW 982 "Subarrays 0 and 1 do not fit west of the metric memory's halo."
}
if { $east_3 <= $capture_x1 || $under > $capture_x1 - $metric_x1 } {
  utl::error FLW 983 "Subarrays 2 and 3 do not fit east of the metric memory."
}

set boxes [dict create \
  0 [list [list $x0 $y0 $west_0 $y1]] \
  1 [list [list $metric_x0 $metric_y1 $metric_x1 $y1] [list $west_1 $y0 $metric_x0 $y1]] \
  2 [list [list $capture_x1 $y0 $east_3 $y1]] \
  3 [list [list $east_3 $y0 $x1 $y1]]]
if { $under > 0 } {
  dict lappend boxes 2 [list [expr {$capture_x1 - $under}] $y0 $capture_x1 $capture_y0]
}

foreach index {0 1 2 3} {
  set region [odb::dbRegion_create $block "subarray_$index"]
  $region setRegionType INCLUSIVE
  set rows 0.0
  set spans {}
  foreach box [dict get $boxes $index] {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if { $box_x1 <= $box_x0 } continue
    odb::dbBox_create $region $box_x0 $box_y0 $box_x1 $box_y1
    set rows [expr {$rows + double($box_x1 - $box_x0) * ($box_y1 - $box_y0)}]
    lappend spans [format "(%.1f, %.1f)-(%.1f, %.1f)" [expr {$box_x0 / double($dbu)}] [expr {$box_y0 / double($dbu)}] \
      [expr {$box_x1 / double($dbu)}] [expr {$box_y1 / double($dbu)}]]
  }
  set group [odb::dbGroup_create $region "subarray_$index"]
  foreach inst $cells($index) {
    $group addInst $inst
  }
  utl::info FLW 984 "Subarray $index: [llength $cells($index)] cells,\
    [format %.0f [expr {$area($index) / $dbu / $dbu}]] um2 in [join $spans {, }] um."
}

# ---------------------------------------------------------------- beam_cmd_ready registers

# beam_cmd_ready leaves 1.75 ns of the period after its input delay, and the
# scheduler registers that it reaches through logic were placed with the
# rest of the scheduler, up to 1,000 um from the pin, which missed setup by
# 0.006 ns (trial v6s-e), as in release 4.0. They are held in a region
# behind the south pins, under the capture memory, from the first placement
# on, so that they also join the clock tap of that column. The region stays
# through legalization.
set port_name beam_cmd_ready
set depth     [expr {round($::env(PORT_REGION_DEPTH) * $dbu)}]
set width     [expr {round($::env(PORT_REGION_WIDTH) * $dbu)}]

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
set bterm     [$block findBTerm $port_name]
set registers [cone_registers [$bterm getNet] visited]
if { [llength $registers] == 0 } {
  utl::error FLW 988 "No register takes $port_name."
}
set pin_box [[lindex [$bterm getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set region  [odb::dbRegion_create $block "${port_name}_registers"]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$pin_x - $width / 2}] $y0 [expr {$pin_x + $width / 2}] [expr {$y0 + $depth}]
set group [odb::dbGroup_create $region "${port_name}_registers"]
foreach inst $registers {
  if { [$inst getGroup] ne "NULL" } {
    [$inst getGroup] removeInst $inst
  }
  $group addInst $inst
}
utl::info FLW 989 "[llength $registers] registers of $port_name held within\
  [format %.1f [expr {$depth / double($dbu)}]] um of the south edge, [format %.1f [expr {$width / double($dbu)}]] um wide."
