# ----------------------------------------------------------------------------
# pin_rows.tcl  Rows of pins along one die edge
# ----------------------------------------------------------------------------

# Places the pins in the given order at the given pitch, centred on a point
# of one edge; x runs west to east, y south to north.
proc place_row {pins edge centre pitch die} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set first [expr {$centre - ([llength $pins] - 1) * $pitch / 2.0}]
  foreach pin $pins {
    switch $edge {
      north { set layer Metal2; set location [list $first $die_y1] }
      south { set layer Metal2; set location [list $first $die_y0] }
      west  { set layer Metal3; set location [list $die_x0 $first] }
      east  { set layer Metal3; set location [list $die_x1 $first] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set first [expr {$first + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Every signal port must have a place by the end of the script.
proc check_placed {block} {
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } continue
    if { [$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
      lappend unplaced [$bterm getName]
    }
  }
  if { [llength $unplaced] } {
    utl::error FLW 821 "Ports without a place: $unplaced"
  }
}
