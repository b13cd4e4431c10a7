# ----------------------------------------------------------------------------
# pins_v6.tcl  Pin placement of release 6.0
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
set halo    $::env(SRAM_HALO)

set edge_pitch 1.92
set side_pitch 2.52
set lane_pins  14
set lane_span  [expr {($lane_pins - 1) * $edge_pitch}]

source $::env(FLOW_DIR)/pin_rows.tcl

set capture {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match u_capture.* [$inst getName]] } {
    set capture $inst
  }
}
if { $capture eq "" } {
  utl::error FLW 961 "The capture memory must be placed before the pins."
}
set capture_x0 [expr {[[$capture getBBox] xMin] / double($dbu)}]
set capture_x1 [expr {[[$capture getBBox] xMax] / double($dbu)}]

# ---------------------------------------------------------------- north: sample lanes

# Each lane enters over its correlator. Lanes 1 and 2 enter 20 um beyond
# the capture memory's halo, west and east, so that their holding registers
# stand next to the wall. Lanes 0 and 3 enter at the middle of the outer
# quarters of the core, over correlators 0 and 3 at the ends of the strip.
# Placed pins are fixed, so later steps keep them.
set quarter        [expr {($core_x1 - $core_x0) / 4.0}]
set lane_centre(0) [expr {$core_x0 + $quarter / 2.0}]
set lane_centre(1) [expr {$capture_x0 - $halo - 20.0 - $lane_span / 2.0}]
set lane_centre(2) [expr {$capture_x1 + $halo + 20.0 + $lane_span / 2.0}]
set lane_centre(3) [expr {$core_x1 - $quarter / 2.0}]

foreach index {0 1 2 3} {
  set pins [concat [bus lane${index}_tdata 12] lane${index}_tvalid lane${index}_tready]
  place_row $pins north $lane_centre($index) $edge_pitch $die_box
}

# ---------------------------------------------------------------- south: beam command, status, clock, scan

# Centred on the die, under the capture memory, where the scheduler stands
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
