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

# A flip-flop on clk hangs on the clock tree either directly or behind one
# of the clock gates, whose whole gated tree joins one column tap; such a
# gate and its flip-flops are placed in the tap groups as one unit.
set flops(clk)      {}
set flops(ring_clk) {}
set gate_members    [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $scan_cells } continue
  set clock [port_name [source_of [$inst findITerm CLK]]]
  if { $clock ni {clk ring_clk} } {
    utl::error FLW 841 "Scan flip-flop [$inst getName] is clocked from '$clock'."
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

  set driver [net_driver [[$inst findITerm CLK] getNet]]
  if { $clock eq "clk" && ![string match *dbBTerm* $driver] } {
    if { [[[$driver getInst] getMaster] getName] ne "sg13g2_slgcp_1" } {
      utl::error FLW 848 "Scan flip-flop [$inst getName] is clocked through [[$driver getInst] getName], which is no clock gate."
    }
    dict lappend gate_members [[$driver getInst] getName] $inst
  }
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

# The last stage of a reset synchronizer samples a first stage that samples
# a constant. Its output is the root of a reset tree, which may take no
# other load (reset_tree.tcl), so no chain ends on it either.
proc reset_stage {inst} {
  set driver [source_of [$inst findITerm D]]
  if { $driver eq "" || [string match *dbBTerm* $driver] } {
    return 0
  }
  set first [$driver getInst]
  if { ![[$first getMaster] isSequential] || [$first findITerm D] eq "NULL" } {
    return 0
  }
  set origin [source_of [$first findITerm D]]
  if { $origin eq "" || [string match *dbBTerm* $origin] } {
    return 0
  }
  expr {[[[$origin getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}}
}

proc kept_off_end {inst clock} {
  expr {[first_stage $inst $clock] || [reset_stage $inst]}
}

# ---------------------------------------------------------------- tap groups

# The clk trunk has one tap for each of the four columns (clock_trunk.tcl).
# The flip-flops are shared into four groups, one for each tap, so that
# every chain stays inside one tap's tree and a shift path sees only the
# skew within that tree. A gated tree goes whole to the column of its
# flip-flops' centre. In releases 1.0 to 1.3 the directly clocked
# flip-flops then fill each group to an equal count in order of x, so the
# groups follow the columns closely; with CLOCK_TAP_GROUPS = columns
# (release 2.0) each goes to the column it stands in, so that no tap's tree
# reaches past its column's edges, and the chains differ in length. The
# group is kept on each flip-flop and clock gate for the clock trunk.
set tap_groups [expr {[info exists ::env(CLOCK_TAP_GROUPS)] ? $::env(CLOCK_TAP_GROUPS) : "count"}]
if { $tap_groups ni {count columns} } {
  utl::error FLW 849 "CLOCK_TAP_GROUPS is '$tap_groups'; it must be count or columns."
}
set core       [$block getCoreArea]
set columns    4
set column     [expr {([$core xMax] - [$core xMin]) / double($dbu) / $columns}]
set core_x     [expr {[$core xMin] / double($dbu)}]
set group_size [expr {[llength $flops(clk)] / double($columns)}]

for {set group 0} {$group < $columns} {incr group} {
  set group_flops($group) {}
}
set placed [dict create]
dict for {gate_name gated} $gate_members {
  set sum 0.0
  foreach inst $gated {
    set sum [expr {$sum + [lindex [$inst getLocation] 0] / double($dbu)}]
  }
  set centre [expr {$sum / [llength $gated]}]
  set group  [expr {min($columns - 1, max(0, int(floor(($centre - $core_x) / $column))))}]
  foreach inst $gated {
    dict set placed $inst $group
  }
  odb::dbIntProperty_create [$block findInst $gate_name] clock_group $group
}
set direct {}
foreach flop $flops(clk) {
  set inst [lindex $flop 0]
  if { [dict exists $placed $inst] } {
    lappend group_flops([dict get $placed $inst]) $flop
  } else {
    lappend direct $flop
  }
}

set direct [lsort -real -index 1 $direct]
set first  0
if { $tap_groups eq "columns" } {
  foreach flop $direct {
    set group [expr {min($columns - 1, max(0, int(floor(([lindex $flop 1] - $core_x) / $column))))}]
    lappend group_flops($group) $flop
  }
  set direct {}
}
for {set group 0} {$group < $columns && $tap_groups eq "count"} {incr group} {
  set wanted [expr {round(($group + 1) * $group_size) - round($group * $group_size)}]
  set count  [expr {$group == $columns - 1 ? [llength $direct] - $first : $wanted - [llength $group_flops($group)]}]
  if { $count < 0 } {
    utl::error FLW 847 "Tap group $group holds [llength $group_flops($group)] gated flip-flops, over its share of $wanted."
  }
  lappend group_flops($group) {*}[lrange $direct $first [expr {$first + $count - 1}]]
  incr first $count
}

for {set group 0} {$group < $columns} {incr group} {
  foreach flop $group_flops($group) {
    odb::dbIntProperty_create [lindex $flop 0] clock_group $group
  }
}

# ---------------------------------------------------------------- order

# Two chains on clk in each tap group, its west and east halves, and one on
# ring_clk. Each chain climbs the west half of its flip-flops and comes down
# the east half.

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
for {set group 0} {$group < $columns} {incr group} {
  set by_x [lsort -real -index 1 $group_flops($group)]
  set half [expr {[llength $by_x] / 2}]
  lappend chains [list [expr {2 * $group}] clk [chain_order [lrange $by_x 0 [expr {$half - 1}]] $band_height]]
  lappend chains [list [expr {2 * $group + 1}] clk [chain_order [lrange $by_x $half end] $band_height]]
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
  if { [kept_off_end [lindex $members end] $clock] } {
    set last [expr {[llength $members] - 2}]
    while { $last >= 0 && [kept_off_end [lindex $members $last] $clock] } {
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
