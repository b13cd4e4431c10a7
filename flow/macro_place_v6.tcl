# ----------------------------------------------------------------------------
# macro_place_v6.tcl  Capture and metric memory places of release 6.0
# ----------------------------------------------------------------------------

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set core_x0  [expr {[$core xMin] / double($dbu)}]
set core_y0  [expr {[$core yMin] / double($dbu)}]
set core_x1  [expr {[$core xMax] / double($dbu)}]
set core_y1  [expr {[$core yMax] / double($dbu)}]
set middle   [expr {($core_x0 + $core_x1) / 2.0}]

set site_width   0.48
set row_height   3.78
set halo         $::env(SRAM_HALO)
set capture_cell RM_IHPSG13_1P_1024x64_c2_bm_bist
set metric_cell  RM_IHPSG13_1P_1024x32_c2_bm_bist

proc snap {value origin step {direction floor}} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "floor" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  expr {$origin + $steps * $step}
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# ---------------------------------------------------------------- find the macros

set capture {}
set metric  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq $capture_cell && [string match u_capture.* [$inst getName]] } {
    lappend capture $inst
  } elseif { $master eq $metric_cell && [string match u_metric_memory.* [$inst getName]] } {
    lappend metric $inst
  } elseif { [[$inst getMaster] isBlock] } {
    utl::error FLW 951 "Macro [$inst getName] ($master) has no place in the floorplan."
  }
}
if { [llength $capture] != 1 || [llength $metric] != 1 } {
  utl::error FLW 952 "Expected one capture memory and one metric memory, found [llength $capture] and [llength $metric]."
}
set capture_width  [expr {[[$capture getMaster] getWidth] / double($dbu)}]
set capture_height [expr {[[$capture getMaster] getHeight] / double($dbu)}]
set metric_width   [expr {[[$metric getMaster] getWidth] / double($dbu)}]

# ---------------------------------------------------------------- the wall

# With their halos the two macros take more than the core's height, so they
# stand side by side and form one wall across the strip: the metric memory
# at the south edge with its pins facing north, then two halos and a
# channel, then the capture memory at the north edge with its pins facing
# south. The wall is centred on the strip, so that the rows west of it and
# east of it hold two subarrays each (a centred capture memory alone left
# the west 35% of the rows). The lanes' samples arrive along the whole north
# edge and the replay leaves along the whole strip, so the capture memory
# stands at mid-length; the metric memory, where the four subarrays' peaks
# and the ring's bank read meet, stands next to it.
#
# Every wire between the west and the east of the block passes between the
# two macros' corners, where both pin edges end. With the halos alone global
# routing left 11 gcell edges there over capacity (trial v6s-c), so
# MACRO_CHANNEL more is left between them.
set channel    $::env(MACRO_CHANNEL)
set wall_width [expr {$metric_width + 2 * $halo + $channel + $capture_width}]
set metric_x   [snap [expr {$middle - $wall_width / 2.0}] $core_x0 $site_width]
set capture_x  [snap [expr {$metric_x + $metric_width + 2 * $halo + $channel}] $core_x0 $site_width ceil]
set capture_y  [snap [expr {$core_y1 - $capture_height}] $core_y0 $row_height]
place $metric  $metric_x  $core_y0   MX
place $capture $capture_x $capture_y R0

# ---------------------------------------------------------------- legality

# Both macros lie inside the core and on the site grid, two halos and the
# channel apart. The capture memory's pins face south and the metric
# memory's north.
set placed [list $capture $metric]
foreach inst $placed {
  $inst setPlacementStatus FIRM
}
foreach inst $placed {
  set box  [$inst getBBox]
  set name [$inst getName]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 953 "Macro $name lies outside the core."
  }
  if { ([$box xMin] - [$core xMin]) % round($site_width * $dbu) != 0 } {
    utl::error FLW 954 "Macro $name is off the site grid."
  }
}
set capture_box [$capture getBBox]
set metric_box  [$metric getBBox]
set gap [expr {round((2 * $halo + $channel) * $dbu)}]
if { [$capture_box xMin] < [$metric_box xMax] + $gap && [$metric_box xMin] < [$capture_box xMax] + $gap &&
     [$capture_box yMin] < [$metric_box yMax] + $gap && [$metric_box yMin] < [$capture_box yMax] + $gap } {
  utl::error FLW 955 "The capture and metric memories are closer than their two halos and the channel."
}
if { [$capture getOrient] ne "R0" || [$metric getOrient] ne "MX" } {
  utl::error FLW 956 "The capture memory must be in R0 and the metric memory in MX."
}
set separation [expr {([$capture_box xMin] - [$metric_box xMax]) / double($dbu)}]
utl::info FLW 957 "Capture memory at ([format %.2f $capture_x], [format %.2f $capture_y]) R0, metric memory at\
  ([format %.2f $metric_x], [format %.2f $core_y0]) MX, [format %.2f $separation] um apart."
