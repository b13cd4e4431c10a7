# ----------------------------------------------------------------------------
# macro_place.tcl  Capture buffers north, metric banks south
# ----------------------------------------------------------------------------

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set core_x0  [expr {[$core xMin] / double($dbu)}]
set core_y0  [expr {[$core yMin] / double($dbu)}]
set core_x1  [expr {[$core xMax] / double($dbu)}]
set core_y1  [expr {[$core yMax] / double($dbu)}]
# Four columns of equal width, subarray N in column N from west to east
set column   [expr {($core_x1 - $core_x0) / 4.0}]
set middle   [expr {($core_x0 + $core_x1) / 2.0}]

set site_width   0.48
set row_height   3.78
set centre_gap   320.0
set capture_cell RM_IHPSG13_1P_256x48_c2_bm_bist
set metric_cell  RM_IHPSG13_1P_256x32_c2_bm_bist

proc snap {value origin step {direction floor}} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "floor" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  expr {$origin + $steps * $step}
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
    utl::error FLW 811 "Macro [$inst getName] ($master) has no place in the floorplan."
  }
}
foreach index {0 1 2 3} {
  foreach {kind found} [list capture $capture metric $metric] {
    if { ![dict exists $found $index] || [llength [dict get $found $index]] != 1 } {
      utl::error FLW 812 "Expected exactly one $kind macro for subarray $index."
    }
  }
}

# ---------------------------------------------------------------- north row

# Capture buffer N at the east end of its column, pins facing south, so that
# lane N's pins and holding register use the gap on the west of the column.

foreach index {0 1 2 3} {
  set inst  [dict get $capture $index]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [snap [expr {$core_x0 + ($index + 1) * $column - $width}] $core_x0 $site_width]
  set y [snap [expr {$core_y1 - $height}] $core_y0 $row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}

# ---------------------------------------------------------------- south row

# Metric bank N with its pins facing north. Banks 0 and 3 are centred in
# their columns; banks 1 and 2 stand apart to leave the centre of the south
# edge to the beam command and status pins.

foreach index {0 1 2 3} {
  set inst  [dict get $metric $index]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  switch $index {
    0 - 3   { set x [expr {$core_x0 + ($index + 0.5) * $column - $width / 2.0}] }
    1       { set x [expr {$middle - $centre_gap / 2.0 - $width}] }
    2       { set x [expr {$middle + $centre_gap / 2.0}] }
  }
  set x [snap $x $core_x0 $site_width [expr {$index == 2 ? "ceil" : "floor"}]]
  place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation MX -exact
}

# ---------------------------------------------------------------- legality

# Every macro lies inside the core and on the site grid, in its column, and
# no two halos overlap, so that every channel between macros keeps room for
# cells and pin access.
set halo   [lindex $::env(MACRO_PLACE_HALO) 0]
set placed [concat [dict values $capture] [dict values $metric]]
foreach inst $placed {
  $inst setPlacementStatus FIRM
}
foreach inst $placed {
  set box  [$inst getBBox]
  set name [$inst getName]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 813 "Macro $name lies outside the core."
  }
  if { ([$box xMin] - [$core xMin]) % round($site_width * $dbu) != 0 } {
    utl::error FLW 814 "Macro $name is off the site grid."
  }
  regexp {u_(?:capture|metric)([0-3])\.} $name -> index
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if { $centre < $core_x0 + $index * $column || $centre > $core_x0 + ($index + 1) * $column } {
    utl::error FLW 815 "Macro $name is not in column $index."
  }
  foreach other $placed {
    if { $other eq $inst } continue
    set near [$other getBBox]
    set gap  [expr {round(2 * $halo * $dbu)}]
    if { [$box xMin] < [$near xMax] + $gap && [$near xMin] < [$box xMax] + $gap &&
         [$box yMin] < [$near yMax] + $gap && [$near yMin] < [$box yMax] + $gap } {
      utl::error FLW 816 "Macros $name and [$other getName] are closer than their two halos."
    }
  }
}
set gap [expr {([[[dict get $metric 2] getBBox] xMin] - [[[dict get $metric 1] getBBox] xMax]) / double($dbu)}]
if { $gap < 300.0 } {
  utl::error FLW 817 "The gap between the metric banks at the centre is [format %.1f $gap] um."
}
utl::info FLW 818 "Placed [llength $placed] macros; centre gap [format %.1f $gap] um."
