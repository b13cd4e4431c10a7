# ----------------------------------------------------------------------------
# pdn.tcl  Power grid: rails, straps and SRAM crossings
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- supplies

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- standard-cell grid

# Strap sizes for a static drop of at most 3% per rail (32 mV at 1.08 V).
# Power: 175 mW by report_power on the placed design at the slow corner with
# default activity, before the clock tree; 200 mW is taken, so 185 mA flows
# in each rail. Sheet resistance: Metal1 0.135, TopMetal1 0.021 ohm/sq; vias
# 20 ohm a cut (Via1 to Via4), 4 ohm (TopVia1).
#   Metal1 rail, 0.44 um: 0.31 ohm/um; about 100 VDD rails of 3,105 um carry
#     0.6 uA/um, so between straps 75.6 um apart the drop is
#     0.6e-6 * 0.31 * 75.6^2 / 8 = 0.13 mV.
#   Via stack at each crossing, three cuts a level: about 28 ohm and
#     45 uA, 1.3 mV.
#   TopMetal1 straps, 4 um at a 75.6 um pitch: 41 a net, 4.5 mA each. Fed at
#     their two ends alone, the drop at mid-height is
#     4.5e-3 * 0.0053 * 748 / 8 = 2.2 mV.
# About 4 mV in all, 0.4% of the supply: the rest of the 3% is left to the
# chip's own grid, whose drop adds to the block's. Metal5 straps, 2 um at the
# same pitch and placed between the rails, tie the TopMetal1 straps together
# across each row of the grid.

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# A layout of another outline can shift the TopMetal1 straps (PDN_STRAP_OFFSET)
# so that a pair of them crosses every narrow row channel between its macros.
set strap_offset 13.6
if { [info exists ::env(PDN_STRAP_OFFSET)] } {
  set strap_offset $::env(PDN_STRAP_OFFSET)
}

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 2.0  -spacing 1.78 -pitch 75.6 -offset 39.69
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0  -spacing 4.0 -pitch 75.6 -offset $strap_offset

# The rail-to-strap stacks have three cuts a level. A stack as wide as the
# strap takes 4 um of every Metal2 and Metal4 track under it at each rail,
# which closed the vertical tracks under the straps where the combiners'
# logic is densest (one Metal4 gcell edge over capacity in global routing).
# With two cuts the Metal3 landing falls under the minimum area and gets a
# fill patch at every stack.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 3
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------- SRAM crossings

# The SRAM supply pins run upright on Metal4. VDD! covers only the band on
# the pin side and VDDARRAY! the rest of the height, while VSS! runs the full
# height. Each SRAM therefore gets Metal5 straps of its own, placed from its
# origin and orientation by the bands that its master's pins span: one VDD
# strap in the VDD! band, two in the VDDARRAY! band, and VSS straps between.
# One macro grid serves each master in each orientation that the floorplan
# uses. Strap offsets give the centre line.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set sram_strap 4.0

proc pin_band {master pin} {
  set y0 {}
  set y1 {}
  set full [$master getHeight]
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] ne "Metal4" } continue
      if { [$box yMin] == 0 && [$box yMax] == $full } continue
      lappend y0 [$box yMin]
      lappend y1 [$box yMax]
    }
  }
  list [tcl::mathfunc::min {*}$y0] [tcl::mathfunc::max {*}$y1]
}

set sram_grids {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master findMTerm VDDARRAY!] ne "NULL" } {
    dict set sram_grids "[$master getName]_[$inst getOrient]" [list $master [$inst getOrient]]
  }
}

dict for {grid entry} $sram_grids {
  lassign $entry master orient

  # Strap centres in the master's own frame
  lassign [pin_band $master VDD!]      vdd_y0   vdd_y1
  lassign [pin_band $master VDDARRAY!] array_y0 array_y1
  set array_step [expr {($array_y1 - $array_y0) / 4.0}]
  set straps [list \
    VDD [expr {($vdd_y0 + $vdd_y1) / 2.0}] \
    VSS [expr {($vdd_y1 + $array_y0) / 2.0}] \
    VDD [expr {$array_y0 + 1 * $array_step}] \
    VSS [expr {$array_y0 + 2 * $array_step}] \
    VDD [expr {$array_y0 + 3 * $array_step}]]

  set height [$master getHeight]
  define_pdn_grid -macro -name $grid -cells [list [$master getName]] -orient [list $orient] -grid_over_boundary
  foreach {net y} $straps {
    if { $orient in {MX R180} } {
      set y [expr {$height - $y}]
    } elseif { $orient ni {R0 MY} } {
      utl::error FLW 831 "[$master getName] in orientation $orient: its straps need R0, MY, MX or R180."
    }
    set offset [expr {round($y / double($dbu) * 100) / 100.0}]
    add_pdn_stripe -grid $grid -layer Metal5 -width $sram_strap -offset $offset \
      -pitch [expr {$height / double($dbu)}] -number_of_straps 1 -nets $net
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
