# ----------------------------------------------------------------------------
# pins.tcl  Pin placement by edge and lane
# ----------------------------------------------------------------------------

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set die_x0  [expr {[$die xMin] / double($dbu)}]
set die_y0  [expr {[$die yMin] / double($dbu)}]
set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]
set die_box [list $die_x0 $die_y0 $die_x1 $die_y1]
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set column  [expr {($core_x1 - $core_x0) / 4.0}]

set edge_pitch 1.92
set side_pitch 2.52

source $::env(FLOW_DIR)/pin_rows.tcl

# ---------------------------------------------------------------- north: sample lanes

# Lane N in the gap west of capture buffer N, above its correlator column.
# Placed pins are fixed, so later steps keep them.

foreach inst [$block getInsts] {
  if { [regexp {u_capture([0-3])\.} [$inst getName] -> index] && [[$inst getMaster] isBlock] } {
    set capture_x0($index) [expr {[[$inst getBBox] xMin] / double($dbu)}]
  }
}
foreach index {0 1 2 3} {
  set gap_x0 [expr {$core_x0 + $index * $column}]
  set pins [concat [bus lane${index}_tdata 12] lane${index}_tvalid lane${index}_tready]
  place_row $pins north [expr {($gap_x0 + $capture_x0($index)) / 2.0}] $edge_pitch $die_box
}

# ---------------------------------------------------------------- south: beam command, status, clock, scan

set pins [concat \
  [bus scan_in 9] scan_en scan_mode clk rst_n \
  [bus beam_cmd_data 16] beam_cmd_valid beam_cmd_ready \
  stat_busy stat_done stat_found [bus stat_phase 3] \
  [bus scan_out 9]]
place_row $pins south [expr {($die_x0 + $die_x1) / 2.0}] $edge_pitch $die_box

# ---------------------------------------------------------------- west: ring input

set pins [concat ring_clk ring_rst_n ring_in_valid ring_in_sop [bus ring_in_data 16]]
place_row $pins west [expr {($die_y0 + $die_y1) / 2.0}] $side_pitch $die_box

# ---------------------------------------------------------------- east: ring output

set pins [concat ring_out_valid ring_out_sop [bus ring_out_data 16]]
place_row $pins east [expr {($die_y0 + $die_y1) / 2.0}] $side_pitch $die_box

# ---------------------------------------------------------------- every port placed

check_placed $block
