# ----------------------------------------------------------------------------
# macro_place_v4.tcl  SRAM places of the 2:1 derivative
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
set read_band    30.0
set lane_channel $::env(LANE_CHANNEL)
set capture_cell RM_IHPSG13_1P_256x48_c2_bm_bist
set metric_cell  RM_IHPSG13_1P_256x32_c2_bm_bist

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
  if { $master eq $capture_cell && [regexp {u_capture([0-3])\.} [$inst getName] -> index] } {
    dict lappend capture $index $inst
  } elseif { $master eq $metric_cell && [regexp {u_metric([0-3])\.} [$inst getName] -> index] } {
    dict lappend metric $index $inst
  } elseif { [[$inst getMaster] isBlock] } {
    utl::error FLW 871 "Macro [$inst getName] ($master) has no place in the floorplan."
  }
}
foreach index {0 1 2 3} {
  foreach {kind found} [list capture $capture metric $metric] {
    if { ![dict exists $found $index] || [llength [dict get $found $index]] != 1 } {
      utl::error FLW 872 "Expected exactly one $kind macro for subarray $index."
    }
  }
}
set capture_master [[dict get $capture 0] getMaster]
set metric_master  [[dict get $metric 0] getMaster]
set capture_width  [expr {[$capture_master getWidth] / double($dbu)}]
set metric_width   [expr {[$metric_master getWidth] / double($dbu)}]
set height         [expr {[$capture_master getHeight] / double($dbu)}]

# ---------------------------------------------------------------- north row

# Capture buffers 0 and 3 fill the north-west and north-east corners, pins
# facing south. Lanes 0 and 3 enter just inside them, and the north edge
# between them is left to the lane pins.
set north_y [snap [expr {$core_y1 - $height}] $core_y0 $row_height]
place [dict get $capture 0] $core_x0 $north_y R0
place [dict get $capture 3] [snap [expr {$core_x1 - $capture_width}] $core_x0 $site_width] $north_y R0

# ---------------------------------------------------------------- second row

# Capture buffers 1 and 2 sit below the north row's pin channels, which
# take its halo, its read-register band and their own halo. The lane
# channel between them brings lanes 1 and 2 down to their correlators.
set second_y [snap [expr {$north_y - 2 * $halo - $read_band - $height}] $core_y0 $row_height]
place [dict get $capture 1] [snap [expr {$middle - $lane_channel / 2.0 - $capture_width}] $core_x0 $site_width] $second_y R0
place [dict get $capture 2] [snap [expr {$middle + $lane_channel / 2.0}] $core_x0 $site_width ceil] $second_y R0

# ---------------------------------------------------------------- south row

# Metric banks with their pins facing north, in pairs from the corners, two
# halos apart. The gap between banks 1 and 2 keeps the centre of the south
# edge for the beam command and status pins and the scheduler behind them.
set east_x [snap [expr {$core_x1 - $metric_width}] $core_x0 $site_width]
place [dict get $metric 0] $core_x0 $core_y0 MX
place [dict get $metric 1] [snap [expr {$core_x0 + $metric_width + 2 * $halo}] $core_x0 $site_width ceil] $core_y0 MX
place [dict get $metric 2] [snap [expr {$east_x - 2 * $halo - $metric_width}] $core_x0 $site_width] $core_y0 MX
place [dict get $metric 3] $east_x $core_y0 MX

# ---------------------------------------------------------------- legality

# Every macro lies inside the core and on the site grid, and no two halos
# overlap. The lane channel and the south centre gap keep their widths.
set placed [concat [dict values $capture] [dict values $metric]]
foreach inst $placed {
  $inst setPlacementStatus FIRM
}
foreach inst $placed {
  set box  [$inst getBBox]
  set name [$inst getName]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 873 "Macro $name lies outside the core."
  }
  if { ([$box xMin] - [$core xMin]) % round($site_width * $dbu) != 0 } {
    utl::error FLW 874 "Macro $name is off the site grid."
  }
  foreach other $placed {
    if { $other eq $inst } continue
    set near [$other getBBox]
    set gap  [expr {round(2 * $halo * $dbu)}]
    if { [$box xMin] < [$near xMax] + $gap && [$near xMin] < [$box xMax] + $gap &&
         [$box yMin] < [$near yMax] + $gap && [$near yMin] < [$box yMax] + $gap } {
      utl::error FLW 875 "Macros $name and [$other getName] are closer than their two halos."
    }
  }
}
set channel [expr {([[[dict get $capture 2] getBBox] xMin] - [[[dict get $capture 1] getBBox] xMax]) / double($dbu)}]
set gap     [expr {([[[dict get $metric 2] getBBox] xMin] - [[[dict get $metric 1] getBBox] xMax]) / double($dbu)}]
if { $channel < $lane_channel } {
  utl::error FLW 876 "The lane channel between capture buffers 1 and 2 is [format %.1f $channel] um."
}
if { $gap < 200.0 } {
  utl::error FLW 877 "The gap between the metric banks at the centre is [format %.1f $gap] um."
}
utl::info FLW 878 "Placed [llength $placed] macros; lane channel [format %.1f $channel] um, south centre gap [format %.1f $gap] um."
