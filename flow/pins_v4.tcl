# ----------------------------------------------------------------------------
# pins_v4.tcl  Pin placement of the 2:1 derivative
# ----------------------------------------------------------------------------

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set die_x0  [expr {[$die xMin] / double($dbu)}]
set die_y0  [expr {[$die yMin] / double($dbu)}]
set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]
set die_box [list $die_x0 $die_y0 $die_x1 $die_y1]
set halo    $::env(SRAM_HALO)

set edge_pitch 1.92
set side_pitch 2.52
set lane_pins  14
set lane_span  [expr {($lane_pins - 1) * $edge_pitch}]

source $::env(FLOW_DIR)/pin_rows.tcl

foreach inst [$block getInsts] {
  if { [regexp {u_capture([0-3])\.} [$inst getName] -> index] && [[$inst getMaster] isBlock] } {
    set capture_x0($index) [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set capture_x1($index) [expr {[[$inst getBBox] xMax] / double($dbu)}]
  }
}

# ---------------------------------------------------------------- north: sample lanes

# Lanes 0 and 3 enter 20 um beyond the halos of the corner capture buffers,
# so that their wires run straight down to those buffers' pin channels.
# Lanes 1 and 2 sit side by side over the lane channel between capture
# buffers 1 and 2, 4 um apart. Placed pins are fixed, so later steps keep
# them.
set lane_centre(0) [expr {$capture_x1(0) + $halo + 20.0 + $lane_span / 2.0}]
set lane_centre(3) [expr {$capture_x0(3) - $halo - 20.0 - $lane_span / 2.0}]
set channel_middle [expr {($capture_x1(1) + $capture_x0(2)) / 2.0}]
set lane_centre(1) [expr {$channel_middle - 2.0 - $lane_span / 2.0}]
set lane_centre(2) [expr {$channel_middle + 2.0 + $lane_span / 2.0}]

foreach index {0 1 2 3} {
  set pins [concat [bus lane${index}_tdata 12] lane${index}_tvalid lane${index}_tready]
  place_row $pins north $lane_centre($index) $edge_pitch $die_box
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
