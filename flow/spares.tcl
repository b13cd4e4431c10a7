# ----------------------------------------------------------------------------
# spares.tcl  Spare-cell islands on the routed release 1.1 block
# ----------------------------------------------------------------------------
# Run by the flow's "run" target on a copy of release 1.1's 6_final.odb.
# No cell of release 1.1 moves. Spare cells go into free sites, their
# inputs tied low, their outputs open; only the tie nets are routed, then
# the fill is placed again. Writes 6_1_fill.odb.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/held_nets.tcl
load_design spares_start.odb spares_start.sdc

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/spares_changes.txt w]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ---------------------------------------------------------------- island mix

# Every island holds the same cells. Kinds and drive strengths follow
# ECO 1 of release 1.1: one enable multiplexer for each flip-flop, a delay
# cell for hold repair, and a logic-1 source, left open, for a flip-flop
# taken into use without a reset.
set island_mix {
  sdff   sg13g2_sdfrbpq_1     2
  inv    sg13g2_inv_1         2
  buf    sg13g2_buf_1         1
  bufx2  sg13g2_buf_2         1
  nand2  sg13g2_nand2_1       1
  nor2   sg13g2_nor2_1        1
  and2   sg13g2_and2_1        1
  or2    sg13g2_or2_1         1
  xor2   sg13g2_xor2_1        1
  mux2   sg13g2_mux2_1        2
  ao21   sg13g2_a21o_1        1
  oai21  sg13g2_o21ai_1       1
  delay  sg13g2_dlygate4sd3_1 1
  tiehi  sg13g2_tiehi         1
}
set tie_master sg13g2_tielo

# The Liberty fanout limit of 8 holds for tie nets too.
set tie_fanout 8

# ---------------------------------------------------------------- keep-out areas

set core      [$block getCoreArea]
set core_x0   [$core xMin]
set core_y0   [$core yMin]
set core_x1   [$core xMax]
set core_y1   [$core yMax]
set keep_outs {}

# SRAM halos
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# SRAM read-register bands, which hold the read-data registers alone
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Pin channels: the core in front of each group of pins on one edge, 40 um
# deep and 20 um either side of the group. Pins less than 40 um apart form
# one group.
set channel_depth [expr {round(40.0 * $dbu)}]
set channel_side  [expr {round(20.0 * $dbu)}]
set die [$block getDieArea]
set edge_pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} {
    dict lappend edge_pins north [$box xMin]
  } elseif {[$box yMin] <= [$die yMin]} {
    dict lappend edge_pins south [$box xMin]
  } elseif {[$box xMin] <= [$die xMin]} {
    dict lappend edge_pins west [$box yMin]
  } else {
    dict lappend edge_pins east [$box yMin]
  }
}
set gap [expr {round(40.0 * $dbu)}]
dict for {edge places} $edge_pins {
  set places [lsort -integer $places]
  set groups [list [list [lindex $places 0] [lindex $places 0]]]
  foreach place [lrange $places 1 end] {
    lassign [lindex $groups end] first last
    if {$place - $last < $gap} {
      lset groups end [list $first $place]
    } else {
      lappend groups [list $place $place]
    }
  }
  foreach group $groups {
    lassign $group first last
    set low  [expr {$first - $channel_side}]
    set high [expr {$last + $channel_side}]
    switch $edge {
      north { lappend keep_outs [list $low [expr {$core_y1 - $channel_depth}] $high $core_y1] }
      south { lappend keep_outs [list $low $core_y0 $high [expr {$core_y0 + $channel_depth}]] }
      west  { lappend keep_outs [list $core_x0 $low [expr {$core_x0 + $channel_depth}] $high] }
      east  { lappend keep_outs [list [expr {$core_x1 - $channel_depth}] $low $core_x1 $high] }
    }
    puts $report [format "pin channel %-5s %9.2f to %9.2f" $edge [um $low] [um $high]]
  }
}

proc kept_out {x0 y0 x1 y1} {
  foreach area $::keep_outs {
    lassign $area ax0 ay0 ax1 ay1
    if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- free sites

# Fill cells give way and are placed again at the end. The other cells of
# release 1.1 and their places are kept to check that none moved.
remove_fillers
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# Each row's free intervals, in dbu, from the placed cells over it. Rows
# are cut at the SRAM halos, so one row place can hold several segments.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_x0     $core_x0
set rows [dict create]
set orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
set free [dict create]
dict for {y segments} $rows {
  set spans {}
  if {[dict exists $taken $y]} {
    set spans [lsort -integer -index 0 [dict get $taken $y]]
  }
  set intervals {}
  foreach segment [lsort -integer -index 0 $segments] {
    lassign $segment start x1
    foreach span $spans {
      lassign $span low high
      if {$high <= $start || $low >= $x1} {
        continue
      }
      if {$low > $start} {
        lappend intervals [list $start $low]
      }
      set start [expr {max($start, $high)}]
    }
    if {$x1 > $start} {
      lappend intervals [list $start $x1]
    }
  }
  dict set free $y [list [dict get $orients $y] $intervals]
}
set row_places [lsort -integer [dict keys $free]]

# Wires and vias of other nets on Metal1 and Metal2 over each row. A
# spare cell whose pins are clear of them can be reached by the router
# while every other net is held.
set access_margin [expr {round(0.3 * $dbu)}]
set row_y0 [lindex $row_places 0]
set wired [dict create]
foreach net [$block getNets] {
  foreach shape [wire_shapes $net] {
    lassign $shape kind object layer box
    if {$kind == "via" && $layer == "Metal1"} {
      set layers {Metal1 Metal2}
    } elseif {$layer in {Metal1 Metal2}} {
      set layers [list $layer]
    } else {
      continue
    }
    lassign $box x0 y0 x1 y1
    set first [expr {max(0, ($y0 - $access_margin - $row_y0) / $row_height)}]
    set last  [expr {($y1 + $access_margin - $row_y0) / $row_height}]
    set span  [list [expr {$x0 - $access_margin}] [expr {$x1 + $access_margin}]]
    for {set index $first} {$index <= $last} {incr index} {
      foreach layer $layers {
        dict lappend wired [list [expr {$row_y0 + $index * $row_height}] $layer] $span
      }
    }
  }
}

proc wires_over {y layer} {
  set key [list $y $layer]
  return [expr {[dict exists $::wired $key] ? [dict get $::wired $key] : {}}]
}

# The intervals less the spans
proc without {intervals spans} {
  set result {}
  set spans [lsort -integer -index 0 $spans]
  foreach interval $intervals {
    lassign $interval start high
    foreach span $spans {
      lassign $span low top
      if {$top <= $start} {
        continue
      }
      if {$low >= $high} {
        break
      }
      if {$low > $start} {
        lappend result [list $start $low]
      }
      set start [expr {max($start, $top)}]
    }
    if {$high > $start} {
      lappend result [list $start $high]
    }
  }
  return $result
}

# Three tables of each row: free sites (no cell), clear sites (free, and
# no wire on Metal1 or Metal2 over them), and the gaps between wires on
# Metal1 and on Metal2 alone.
set clear    [dict create]
set m1_gaps  [dict create]
set m2_gaps  [dict create]
dict for {y entry} $free {
  lassign $entry orient intervals
  set metal1 [wires_over $y Metal1]
  set metal2 [wires_over $y Metal2]
  dict set clear $y [list $orient [without $intervals [concat $metal1 $metal2]]]
  foreach table {m1_gaps m2_gaps} spans [list $metal1 $metal2] {
    set gaps [without [lsort -integer -index 0 [dict get $rows $y]] $spans]
    dict set $table $y [list [lmap gap $gaps {lindex $gap 0}] [lmap gap $gaps {lindex $gap 1}]]
  }
}

# Input pins of a master: the x ranges of their Metal1 shapes
proc pin_ranges {master} {
  set ranges {}
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] != "INPUT" && ![string match *L_LO [$mterm getName]]} {
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] != "NULL" && [[$box getTechLayer] getName] == "Metal1"} {
          lappend boxes [list [$box xMin] [$box xMax]]
        }
      }
    }
    lappend ranges $boxes
  }
  return $ranges
}

# The gap, of a row's sorted gaps, that starts last at or before x
proc gap_at {gaps x} {
  lassign $gaps starts ends
  set index [lsearch -sorted -integer -bisect $starts $x]
  if {$index < 0} {
    return {}
  }
  return [list [lindex $starts $index] [lindex $ends $index]]
}

# Whether a cell at x in row y reaches every pin: no Metal1 wire over the
# cell, and over some part of each pin a Metal2 column wide enough for a
# via's landing.
set via_half [expr {round(0.15 * $dbu)}]

proc reachable {ranges width x y} {
  set gap [gap_at [dict get $::m1_gaps $y] $x]
  if {$gap == {} || [lindex $gap 1] < $x + $width} {
    return 0
  }
  set gaps [dict get $::m2_gaps $y]
  foreach boxes $ranges {
    set reached 0
    foreach box $boxes {
      lassign $box low high
      for {set column [expr {$x + $low}]} {$column <= $x + $high} {incr column $::via_half} {
        set gap [gap_at $gaps $column]
        if {$gap != {} && [lindex $gap 0] + $::via_half <= $column && [lindex $gap 1] - $::via_half >= $column} {
          set reached 1
          break
        }
      }
      if {$reached} {
        break
      }
    }
    if {!$reached} {
      return 0
    }
  }
  return 1
}

# The place nearest point for a cell, as {x y orient distance}: in the
# intervals of table (free or clear), outside the keep-out areas, and, if
# ranges is given, where the cell reaches its pins, within limit of point.
# Rows are searched outwards until they lie farther than the best place.
proc find_site {table width point {ranges {}} {limit {}}} {
  lassign $point px py
  set best {}
  set best_distance 0
  set order {}
  foreach y $::row_places {
    lappend order [list [expr {abs($y + $::row_height / 2 - $py)}] $y]
  }
  foreach candidate [lsort -integer -index 0 $order] {
    lassign $candidate dy y
    if {$best != {} && $dy >= $best_distance || $limit != {} && $dy >= $limit} {
      break
    }
    lassign [dict get [set ::$table] $y] orient intervals
    foreach interval $intervals {
      lassign $interval low high
      if {$high - $low < $width} {
        continue
      }
      set nearest [expr {min(max($px - $width / 2, $low), $high - $width)}]
      set nearest [expr {$::row_x0 + int(ceil(double($nearest - $::row_x0) / $::site_width)) * $::site_width}]
      set places [list $nearest]
      if {$ranges != {}} {
        set reach [expr {($best == {} ? $limit : min($limit, $best_distance)) - $dy}]
        for {set step $::site_width} {$step <= $reach} {incr step $::site_width} {
          lappend places [expr {$nearest - $step}] [expr {$nearest + $step}]
        }
      }
      foreach x $places {
        if {$x < $low || $x + $width > $high} {
          continue
        }
        set distance [expr {abs($x + $width / 2 - $px) + $dy}]
        if {$best != {} && $distance >= $best_distance || $limit != {} && $distance > $limit} {
          continue
        }
        if {[kept_out $x $y [expr {$x + $width}] [expr {$y + $::row_height}]]} {
          continue
        }
        if {$ranges != {} && ![reachable $ranges $width $x $y]} {
          continue
        }
        set best [list $x $y $orient $distance]
        set best_distance $distance
        if {$ranges != {}} {
          break
        }
      }
    }
  }
  return $best
}

# Of the places no more than clear_reach farther than the nearest free
# one, a clear place is taken first, then one where the cell reaches its
# pins, and the nearest free place last. The cell's sites leave the free
# and clear tables.
set clear_reach [expr {round(40.0 * $dbu)}]
set on_wires {}

proc take_site {master point} {
  set width [[[ord::get_db] findMaster $master] getWidth]
  set place [find_site free $width $point]
  if {$place == {}} {
    lassign $point px py
    error "SPARES: no free place for $master near ([um $px], [um $py])"
  }
  set limit [expr {[lindex $place 3] + $::clear_reach}]
  set clear_place [find_site clear $width $point]
  if {$clear_place != {} && [lindex $clear_place 3] <= $limit} {
    set place $clear_place
    dict incr ::placements clear
  } else {
    set reach_place [find_site free $width $point [pin_ranges $master] $limit]
    if {$reach_place != {}} {
      set place $reach_place
      dict incr ::placements reaching
    } else {
      lassign $place x y
      lappend ::on_wires [list $x $y [expr {$x + $width}] [expr {$y + $::row_height}]]
      dict incr ::placements "on wires"
    }
  }
  lassign $place x y orient
  foreach table {free clear} {
    lassign [dict get [set ::$table] $y] row_orient intervals
    dict set ::$table $y [list $row_orient [without $intervals [list [list $x [expr {$x + $width}]]]]]
  }
  return [list $x $y $orient]
}

# ---------------------------------------------------------------- island grid

# A regular grid of 12 columns and 3 rows over the core: three grid columns
# make one subarray column. Between the quarter points of the strip, where
# the sum, the scheduler and the register ring sit, the two southern rows
# are cut to half the column pitch, since control and register-map fixes
# land there. Each grid cell holds one island. A layout of another outline
# sets its own grid in SPARE_GRID: columns, rows, southern rows cut, parts.
set grid_columns 12
set grid_rows    3
set dense_rows   2
set dense_split  2
if {[info exists ::env(SPARE_GRID)]} {
  lassign $::env(SPARE_GRID) grid_columns grid_rows dense_rows dense_split
}
set pitch_x [expr {($core_x1 - $core_x0) / double($grid_columns)}]
set pitch_y [expr {($core_y1 - $core_y0) / double($grid_rows)}]
set quarter_west [expr {$core_x0 + ($core_x1 - $core_x0) / 4.0}]
set quarter_east [expr {$core_x0 + 3.0 * ($core_x1 - $core_x0) / 4.0}]

set grid_cells {}
for {set column 0} {$column < $grid_columns} {incr column} {
  for {set row 0} {$row < $grid_rows} {incr row} {
    set x0 [expr {$core_x0 + $column * $pitch_x}]
    set y0 [expr {$core_y0 + $row * $pitch_y}]
    set centre_x [expr {$x0 + $pitch_x / 2}]
    if {$row < $dense_rows && $centre_x > $quarter_west && $centre_x < $quarter_east} {
      set width [expr {$pitch_x / $dense_split}]
      for {set part 0} {$part < $dense_split} {incr part} {
        lappend grid_cells [list [expr {$x0 + $part * $width}] $y0 [expr {$x0 + ($part + 1) * $width}] [expr {$y0 + $pitch_y}]]
      }
    } else {
      lappend grid_cells [list $x0 $y0 [expr {$x0 + $pitch_x}] [expr {$y0 + $pitch_y}]]
    }
  }
}

# The island's point: of the row centres in the grid cell, at every site
# column, the one outside the keep-out areas and nearest the cell's centre
proc island_point {cell} {
  lassign $cell x0 y0 x1 y1
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  set best {}
  set best_distance 0
  foreach y $::row_places {
    set ry [expr {$y + $::row_height / 2}]
    if {$ry < $y0 || $ry >= $y1} {
      continue
    }
    foreach segment [dict get $::rows $y] {
      lassign $segment row_x0 row_x1
      set low  [expr {max($row_x0, $row_x0 + int(ceil(($x0 - $row_x0) / $::site_width)) * $::site_width)}]
      set high [expr {min($row_x1, int($x1))}]
      for {set x $low} {$x < $high} {incr x $::site_width} {
        if {[kept_out $x $y [expr {$x + $::site_width}] [expr {$y + $::row_height}]]} {
          continue
        }
        set distance [expr {abs($x - $cx) + abs($ry - $cy)}]
        if {$best == {} || $distance < $best_distance} {
          set best [list [expr {int($x)}] [expr {int($ry)}]]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# Islands are numbered west to east, then south to north.
set points {}
foreach cell $grid_cells {
  set point [island_point $cell]
  if {$point == {}} {
    puts $report [format "grid cell at (%.2f, %.2f) has no free row: no island" [um [lindex $cell 0]] [um [lindex $cell 1]]]
    continue
  }
  lappend points $point
}
set points [lsort -integer -index 0 $points]
if {$dense_rows > 0} {
  puts $report "grid: $grid_columns x $grid_rows, pitch [format %.2f [um $pitch_x]] x [format %.2f [um $pitch_y]] um,\
    half pitch in the $dense_rows southern rows from x = [format %.2f [um $quarter_west]] to [format %.2f [um $quarter_east]] um"
} else {
  puts $report "grid: $grid_columns x $grid_rows, pitch [format %.2f [um $pitch_x]] x [format %.2f [um $pitch_y]] um"
}
puts $report "islands: [llength $points]"

# ---------------------------------------------------------------- spare cells

# Incremental global routing records the nets made from here on. Markers
# that the routed design already holds come from the flow's last repair,
# which can leave one on an edge that still has free tracks, and only those
# that the tie routing adds count against it.
proc route_markers {block} {
  set count 0
  foreach category [$block getMarkerCategories] {
    if {[$category getName] eq "Global route"} {
      incr count [$category getMarkerCount]
    }
  }
  return $count
}
set earlier_markers [route_markers $block]

source $::env(FASTROUTE_TCL)
global_route -start_incremental

set spare_cells {}
set tie_nets {}
set placements [dict create]

proc add_cell {name master place} {
  set master_object [[ord::get_db] findMaster $master]
  set cell [odb::dbInst_create $::block $master_object $name]
  if {$cell == "NULL"} {
    error "SPARES: could not create $name ($master)"
  }
  lassign $place x y orient
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend ::spare_cells $cell
  return $cell
}

proc centre {cells} {
  set x 0
  set y 0
  foreach cell $cells {
    set box [$cell getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

# Each island's inputs are tied in groups of at most eight, a cell's pins
# kept together: cells with the most inputs first, each into the first
# group with room. A group's cells are placed first, nearest the island's
# point, then its tie cell nearest them.
proc input_count {master} {
  set count 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getIoType] == "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

set members {}
foreach {kind master count} $island_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list $kind $index $master [input_count $master]]
  }
}
set groups {}
foreach member [lsort -integer -decreasing -index 3 $members] {
  set pins [lindex $member 3]
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    if {[lindex $group 0] + $pins <= $tie_fanout} {
      lset groups $index [list [expr {[lindex $group 0] + $pins}] [concat [lindex $group 1] [list $member]]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $pins [list $member]]
  }
}
puts $report "tie groups of each island: [llength $groups], inputs [join [lmap group $groups {lindex $group 0}] {, }]"

set island 0
foreach point $points {
  set label [format i%02d $island]
  set cells {}
  set index 0
  foreach group $groups {
    set group_cells {}
    foreach member [lindex $group 1] {
      lassign $member kind number master
      lappend group_cells [add_cell "spare_${label}_${kind}_$number" $master [take_site $master $point]]
    }
    set tie [add_cell "spare_${label}_tielo_$index" $tie_master [take_site $tie_master [centre $group_cells]]]
    set net [odb::dbNet_create $block "spare_${label}_tie_$index"]
    $net setSigType SIGNAL
    [$tie findITerm L_LO] connect $net
    foreach cell $group_cells {
      foreach iterm [$cell getITerms] {
        if {[$iterm getIoType] == "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          $iterm connect $net
        }
      }
    }
    lappend tie_nets $net
    lappend cells {*}$group_cells $tie
    incr index
  }
  foreach cell $cells {
    $cell setDoNotTouch 1
  }
  puts $report [format "island %s at (%8.2f, %6.2f): %d spare cells, %d tie cells" $label \
    [um [lindex $point 0]] [um [lindex $point 1]] [expr {[llength $cells] - $index}] $index]
  incr island
}
dict for {kind count} $placements {
  puts $report "cells placed $kind: $count"
}
global_connect

# ---------------------------------------------------------------- placement check

check_placement -verbose
set moved 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "SPARES: cell $name of release 1.1 was removed"
  }
  if {[list [$inst getLocation] [$inst getOrient]] != $place} {
    incr moved
  }
}
if {$moved > 0} {
  error "SPARES: $moved cells of release 1.1 moved"
}

# ---------------------------------------------------------------- tie routing

# The tie nets are new, so incremental global routing takes them alone.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/spares_congestion.rpt
set overflow [expr {[route_markers $block] - $earlier_markers}]
if {$earlier_markers > 0} {
  puts $report "global route markers of the routed design before the tie routing: $earlier_markers"
}
puts $report "global routing of the tie nets: $overflow gcell edges over capacity"
if {$overflow > 0} {
  error "SPARES: global routing left $overflow gcell edges over capacity"
}

# The detailed router would also move wires of other nets to reach the
# spare pins, so every other routed net is held while the tie nets are
# routed and released afterwards.

# A net whose Metal1 or Metal2 wires cross a spare cell placed on wires
# is left free, so that the router can move it off the cell's pins.
proc overlaps_spare {shapes} {
  foreach shape $shapes {
    lassign $shape kind object layer box
    if {$layer ni {Metal1 Metal2}} {
      continue
    }
    lassign $box shape_x0 shape_y0 shape_x1 shape_y1
    foreach area $::on_wires {
      lassign $area x0 y0 x1 y1
      if {$shape_x0 < $x1 + $::access_margin && $shape_x1 > $x0 - $::access_margin &&
          $shape_y0 < $y1 && $shape_y1 > $y0} {
        return 1
      }
    }
  }
  return 0
}

set held {}
set released {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [string match spare_* [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  set wire_box [$wire getBBox]
  set crossing 0
  foreach area $on_wires {
    lassign $area x0 y0 x1 y1
    if {[$wire_box xMin] < $x1 && [$wire_box xMax] > $x0 && [$wire_box yMin] < $y1 && [$wire_box yMax] > $y0} {
      set crossing 1
      break
    }
  }
  set shapes [wire_shapes $net]
  if {$crossing && [overlaps_spare $shapes]} {
    lappend released $net
    continue
  }
  hold_net $net $shapes
  lappend held $net
}
puts $report "nets held during tie routing: [llength $held]"
puts $report "nets released, with wires over spare cells placed on them: [llength $released]"

detailed_route -output_drc $::env(REPORTS_DIR)/spares_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed 1 -verbose 1

foreach net $held {
  release_net $net
}

set antenna_nets [check_antennas]
puts $report "antenna violations after routing: $antenna_nets"
if {$antenna_nets > 0} {
  error "SPARES: $antenna_nets nets break an antenna rule after routing"
}

# ---------------------------------------------------------------- fill and report

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set kinds [dict create]
foreach cell $spare_cells {
  dict incr kinds [[$cell getMaster] getName]
}
dict for {master count} $kinds {
  puts $report [format "kind %-22s %4d" $master $count]
}
puts $report "cells added: [llength $spare_cells]"
puts $report "tie nets: [llength $tie_nets]"
foreach cell $spare_cells {
  set box [$cell getBBox]
  puts $report [format "cell %-28s %-22s %9.2f %8.2f" [$cell getName] [[$cell getMaster] getName] \
    [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
