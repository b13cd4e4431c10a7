# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core_chains 8
set band_height 18.9
set scan_cells  {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

# ---------------------------------------------------------------- first placement

# The pins are fixed before placement, so the flow skips its placement
# without pins; this placement gives the locations for the stitch.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source $::env(FLOW_DIR)/netlist.tcl

# ---------------------------------------------------------------- flip-flops by clock

set flops(clk)      {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $scan_cells } continue
  set clock [port_name [source_of [$inst findITerm CLK]]]
  if { $clock ni {clk ring_clk} } {
    utl::error FLW 841 "Scan flip-flop [$inst getName] is clocked from '$clock'."
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# A flip-flop that samples a port, a constant or the other clock's flip-flop
# is the first stage of a synchronizer, or may be; no chain ends on one.
proc first_stage {inst clock} {
  set driver [source_of [$inst findITerm D]]
  if { $driver eq "" || [string match *dbBTerm* $driver] } {
    return 1
  }
  set master [[$driver getInst] getMaster]
  if { [$master getName] in {sg13g2_tiehi sg13g2_tielo} } {
    return 1
  }
  set clock_pin [[$driver getInst] findITerm CLK]
  if { $clock_pin ne "NULL" && [port_name [source_of $clock_pin]] ne $clock } {
    return 1
  }
  return 0
}

# ---------------------------------------------------------------- order

# Eight chains on clk, cut from west to east into slices of equal count, and
# one on ring_clk. Each chain climbs the west half of its flip-flops and comes
# down the east half, so that both of its ends lie near the scan pins at the
# centre of the south edge.

# Snake through bands of the given height, upwards or downwards.
proc snake {flops band_height upward} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {int(floor([lindex $flop 2] / $band_height))}] $flop
  }
  set order {}
  set eastward 1
  foreach band [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
    set row [lsort -real -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] [dict get $bands $band]]
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# A chain up the west half and down the east half of its flip-flops.
proc chain_order {flops band_height} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  concat [snake [lrange $by_x 0 [expr {$half - 1}]] $band_height 1] \
         [snake [lrange $by_x $half end] $band_height 0]
}

set chains {}
set by_x   [lsort -real -index 1 $flops(clk)]
set count  [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last  [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [list $chain clk [chain_order [lrange $by_x $first $last] $band_height]]
}
lappend chains [list $core_chains ring_clk [chain_order $flops(ring_clk) $band_height]]

# ---------------------------------------------------------------- stitch

# The RTL's scan output gate reads the scan input port, a chain of length
# zero; the chain's tail takes the port's place there.

foreach entry $chains {
  lassign $entry chain clock order
  set members [lmap flop $order { lindex $flop 0 }]
  if { [llength $members] == 0 } {
    utl::error FLW 842 "Scan chain $chain on $clock has no flip-flop."
  }

  # Keep a synchronizer stage off the end
  if { [first_stage [lindex $members end] $clock] } {
    set last [expr {[llength $members] - 2}]
    while { $last >= 0 && [first_stage [lindex $members $last] $clock] } {
      incr last -1
    }
    if { $last < 0 } {
      utl::error FLW 843 "Scan chain $chain holds only synchronizer stages."
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  }

  # The scan output gate reads the scan input until the chain is stitched
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set in_net   [$scan_in getNet]
  set readers  {}
  foreach iterm [$in_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend readers $iterm
    }
  }
  if { [llength $readers] != 1 } {
    utl::error FLW 844 "scan_in\[$chain\] has [llength $readers] readers; expected the scan output gate alone."
  }
  set gate_pin [lindex $readers 0]
  set gate     [$gate_pin getInst]
  set mode_pin ""
  foreach iterm [$gate getITerms] {
    if { $iterm ne $gate_pin && [$iterm isInputSignal] && [port_name [source_of $iterm]] eq "scan_mode" } {
      set mode_pin $iterm
    }
  }
  if { $mode_pin eq "" } {
    utl::error FLW 845 "The reader of scan_in\[$chain\], [$gate getName], has no scan_mode input."
  }

  # Scan input, flip-flop to flip-flop, tail
  set previous $in_net
  set position 0
  foreach inst $members {
    set scan_pin [$inst findITerm SCD]
    $scan_pin disconnect
    $scan_pin connect $previous
    set q_pin [$inst findITerm Q]
    set previous [$q_pin getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain${chain}_$position"]
      $q_pin connect $previous
    }
    incr position
  }
  $gate_pin disconnect
  $gate_pin connect $previous

  utl::info FLW 846 "Scan chain $chain on $clock: [llength $members] flip-flops, tail [[lindex $members end] getName]."
}
