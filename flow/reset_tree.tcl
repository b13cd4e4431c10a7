# ----------------------------------------------------------------------------
# reset_tree.tcl  Balanced buffer trees for the synchronized resets
# ----------------------------------------------------------------------------
# Each reset synchronizer drives the reset pins of its domain, about 420 of
# them spread along the whole strip for clk. Buffering for slew alone strung
# them on chains of over twenty buffers, which took 5.2 ns of the period
# ahead of the recovery check. The tree is therefore built here like a clock
# tree: loads are cut into clusters of at most 8 by location, each cluster
# gets a buffer at its centre, and the buffers are clustered again up to the
# synchronizer's output. The buffers are held, so that later repairs only add
# repeaters on long nets.

set block [ord::get_db_block]
set db    [ord::get_db]

set reset_fanout 8
set leaf_buffer   [$db findMaster sg13g2_buf_4]
set upper_buffer  [$db findMaster sg13g2_buf_8]
set root_buffer   [$db findMaster sg13g2_buf_16]
set root_inverter [$db findMaster sg13g2_inv_8]

source $::env(FLOW_DIR)/netlist.tcl

# ---------------------------------------------------------------- tree nets

# True when a net reaches only scan data inputs, through repeaters at most.
proc scan_path_only {net} {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      set below [[$inst findITerm X] getNet]
    } elseif { [is_inverter $inst] } {
      set below [[$inst findITerm Y] getNet]
    } elseif { [[$iterm getMTerm] getName] eq "SCD" } {
      continue
    } else {
      return 0
    }
    if { $below eq "NULL" || ![scan_path_only $below] } {
      return 0
    }
  }
  return 1
}

# The output of the synchronizer's scan bypass mux, and every net below it
# that a buffer drives. A repeater on the second stage's scan path, which
# repair adds where the chain runs far, is not a root.
proc reset_root {block prefix} {
  set stage [$block findInst "$prefix.stage2_n\$_DFF_PN0_"]
  if { $stage eq "NULL" } {
    utl::error FLW 901 "No second stage found for $prefix."
  }
  set roots {}
  foreach iterm [[[$stage findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && ![[$inst getMaster] isSequential] } {
      if { [is_buffer $inst] && [scan_path_only [[$inst findITerm X] getNet]] } continue
      if { [is_inverter $inst] && [scan_path_only [[$inst findITerm Y] getNet]] } continue
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] } {
          lappend roots [$out getNet]
        }
      }
    }
  }
  if { [llength $roots] != 1 } {
    utl::error FLW 902 "$prefix: expected one bypass mux after the second stage, found [llength $roots]."
  }
  lindex $roots 0
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}

# Loads of the tree below the root by polarity (0 true, 1 inverted), and the
# buffers and inverters that carry them.
proc reset_loads {root} {
  set loads(0) {}
  set loads(1) {}
  set repeaters {}
  set nets [list [list $root 0]]
  while { [llength $nets] } {
    lassign [lindex $nets 0] net parity
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } continue
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        lappend repeaters $inst
        lappend nets [list [[$inst findITerm X] getNet] $parity]
      } elseif { [is_inverter $inst] } {
        lappend repeaters $inst
        lappend nets [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
      } else {
        lappend loads($parity) $iterm
      }
    }
  }
  list $loads(0) $loads(1) $repeaters
}

# ---------------------------------------------------------------- clustering

# Cuts items {object x y} into groups of at most size, halving along the
# longer side of their extent at the median.
proc cut_groups {items size} {
  if { [llength $items] <= $size } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index  [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half   [expr {[llength $sorted] / 2}]
  concat [cut_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
         [cut_groups [lrange $sorted $half end] $size]
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Builds a tree from the root net to the loads; returns the buffers added
# and the levels.
proc build_tree {block root loads name_stem fanout leaf_buffer upper_buffer} {
  set items {}
  foreach iterm $loads {
    lappend items [list $iterm {*}[iterm_location $iterm]]
  }

  set level  0
  set added  0
  set master $leaf_buffer
  while { [llength $items] > $fanout } {
    set next {}
    set group_index 0
    foreach group [cut_groups $items $fanout] {
      set name "${name_stem}_${level}_$group_index"
      set net  [odb::dbNet_create $block $name]
      set inst [odb::dbInst_create $block $master "${name}_buffer"]
      set x [expr {round([tcl::mathop::+ 0.0 {*}[lmap item $group { lindex $item 1 }]] / [llength $group])}]
      set y [expr {round([tcl::mathop::+ 0.0 {*}[lmap item $group { lindex $item 2 }]] / [llength $group])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm X] connect $net
      foreach item $group {
        [lindex $item 0] connect $net
      }
      lappend next [list [$inst findITerm A] $x $y]
      incr group_index
      incr added
    }
    set items  $next
    set master $upper_buffer
    incr level
  }
  foreach item $items {
    [lindex $item 0] connect $root
  }
  list $added $level
}

# ---------------------------------------------------------------- build

# Loads that read the reset inverted get a tree of their own behind one
# inverter at the root.
foreach prefix {u_core_reset_sync u_ring_reset_sync} {
  set root [reset_root $block $prefix]
  lassign [reset_loads $root] true_loads inverted_loads repeaters

  # Old buffers and inverters out
  foreach iterm [concat $true_loads $inverted_loads] {
    $iterm disconnect
  }
  foreach inst $repeaters {
    set nets {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }

  # A strong buffer beside the bypass mux drives the top of the tree
  set driver [net_driver $root]
  set top    [odb::dbInst_create $block $root_buffer "${prefix}_tree_root"]
  $top setLocation {*}[iterm_location $driver]
  $top setPlacementStatus PLACED
  $driver disconnect
  set mux_net [odb::dbNet_create $block "${prefix}_tree_mux"]
  $driver connect $mux_net
  [$top findITerm A] connect $mux_net
  [$top findITerm X] connect $root

  lassign [build_tree $block $root $true_loads "${prefix}_tree" $reset_fanout $leaf_buffer $upper_buffer] added levels
  set message "$prefix: [llength $true_loads] loads in a tree of $added buffers and $levels levels"

  if { [llength $inverted_loads] } {
    set inverter [odb::dbInst_create $block $root_inverter "${prefix}_tree_inverter"]
    $inverter setLocation {*}[iterm_location [$top findITerm X]]
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $mux_net
    set inverted [odb::dbNet_create $block "${prefix}_tree_inverted"]
    [$inverter findITerm Y] connect $inverted
    lassign [build_tree $block $inverted $inverted_loads "${prefix}_tree_inverted" $reset_fanout $leaf_buffer $upper_buffer] added levels
    append message ", [llength $inverted_loads] inverted loads in $added buffers and $levels levels"
  }
  utl::info FLW 903 "$message; [llength $repeaters] buffers and inverters taken out."
}

# Held from here on: repairs may add repeaters on long tree nets but may not
# remove, move or resize the tree's cells.
foreach inst [$block getInsts] {
  if { [string match u_*_reset_sync_tree_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

global_connect
detailed_placement

# Repeaters on the long nets at the top of the trees
estimate_parasitics -placement
repair_design
detailed_placement

