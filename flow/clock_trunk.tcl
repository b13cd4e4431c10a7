# ----------------------------------------------------------------------------
# clock_trunk.tcl  clk trunk along the strip with a tap per column
# ----------------------------------------------------------------------------
# The clk pin sits at the centre of the south edge. A buffer beside the pin
# drives the trunk root at the core's centre, and the trunk runs east and
# west along the strip's middle as a balanced binary tree: every column's tap
# lies one and a half column widths of trunk from the root, with a buffer
# every half column. Each sink of clk is moved to the tap of its column, and
# the tree builder then builds the leaf trees below the taps and below the
# clock gates. ring_clk keeps a tree of its own.

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

set trunk_buffer [$db findMaster sg13g2_buf_16]
set pin_buffer   [$db findMaster sg13g2_buf_8]
set columns      4
set column       [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set centre_x     [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y     [expr {([$core yMin] + [$core yMax]) / 2.0}]

proc trunk_cell {block master name x y in_net} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in_net
  set out [odb::dbNet_create $block "${name}_out"]
  $out setSigType CLOCK
  [$inst findITerm X] connect $out
  return $out
}

# ---------------------------------------------------------------- sinks

set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend sinks $iterm
  }
}

# ---------------------------------------------------------------- trunk

# Pin buffer, root, then a buffer every half column out to the taps
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
set pin_net [trunk_cell $block $pin_buffer clk_trunk_pin $pin_x [$core yMin] $clock_net]
set root    [trunk_cell $block $trunk_buffer clk_trunk_root $centre_x $centre_y $pin_net]

set taps {}
foreach {side sign} {west -1 east 1} {
  set half   [trunk_cell $block $trunk_buffer clk_trunk_${side}_1 [expr {$centre_x + $sign * $column / 2.0}] $centre_y $root]
  set branch [trunk_cell $block $trunk_buffer clk_trunk_${side}_2 [expr {$centre_x + $sign * $column}] $centre_y $half]
  foreach offset {-0.5 0.5} {
    set x     [expr {$centre_x + $sign * $column + $offset * $column}]
    set index [expr {int(floor(($x - [$core xMin]) / $column))}]
    dict set taps $index [trunk_cell $block $trunk_buffer clk_tap_$index $x $centre_y $branch]
  }
}

# ---------------------------------------------------------------- sinks to taps

# Flip-flops and clock gates go to the tap of the group that the scan
# stitch gave them, so that every chain stays inside one tap's tree. An
# SRAM goes to the tap of most of the registers that drive its inputs, so
# that its hold checks see the skew within one tree; any other sink goes to
# the tap of its column. The clock gates are held against repair and are
# let go for the move alone.
source $::env(FLOW_DIR)/netlist.tcl

proc tap_group {inst} {
  set property [odb::dbIntProperty_find $inst clock_group]
  if { $property ne "NULL" } {
    return [$property getValue]
  }
  if { ![[$inst getMaster] isBlock] } {
    return ""
  }
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "A_CLK" } continue
    set driver [source_of $iterm]
    if { $driver eq "" || [string match *dbBTerm* $driver] } continue
    set property [odb::dbIntProperty_find [$driver getInst] clock_group]
    if { $property ne "NULL" } {
      dict incr votes [$property getValue]
    }
  }
  if { [dict size $votes] == 0 } {
    return ""
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

set grouped 0
foreach iterm $sinks {
  set index [tap_group [$iterm getInst]]
  if { $index eq "" } {
    set box   [[$iterm getInst] getBBox]
    set x     [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set index [expr {min($columns - 1, max(0, int(floor(($x - [$core xMin]) / $column))))}]
  } else {
    incr grouped
  }
  set held  [[$iterm getInst] isDoNotTouch]
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
  $iterm connect [dict get $taps $index]
  [$iterm getInst] setDoNotTouch $held
}

# ---------------------------------------------------------------- clock gates beside their registers

# With CLOCK_GATES_AT_CENTRE = 1 (release 2.0) each clock gate moves to the
# centre of the registers that it drives, and the legalizer below finds it
# a site. The placer puts a gate where its enable logic pulls it too, which
# in run v2c left 16 of 236 gates over 250 um from their registers, and the
# gated tree then spans that distance. The enables have over 2 ns of slack.
if { [info exists ::env(CLOCK_GATES_AT_CENTRE)] && $::env(CLOCK_GATES_AT_CENTRE) } {
  set moved_gates 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if { ![$iterm isInputSignal] } continue
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    if { $count == 0 } continue
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch $held
    incr moved_gates
  }
  utl::info FLW 913 "Clock gates moved to the centre of their registers: $moved_gates."
}

# ---------------------------------------------------------------- held

# The trunk keeps its cells, and its long nets stay on the upper layers.
set trunk_nets {}
foreach inst [$block getInsts] {
  if { [string match clk_trunk_* [$inst getName]] || [string match clk_tap_* [$inst getName]] } {
    $inst setDoNotTouch 1
    lappend trunk_nets [[$inst findITerm A] getNet]
  }
}
set_net_routing -layers Metal3-Metal5 [lmap net $trunk_nets { get_nets [$net getName] }]

global_connect
detailed_placement

# ---------------------------------------------------------------- leaf trees

# Trees behind the clock gates come first, each on its own. The tap trees
# are built after them, so that the tree builder sees the time behind each
# gate and reaches the gate that much earlier than the plain flip-flops; a
# tap tree built first would reach gates and flip-flops alike, and every
# gated register would lag by its gate's own tree. ring_clk gets its tree
# with the taps, and a net left out of both lists gets no tree. The gated
# trees are built of buffers alone: the flow's step that moves clock
# inverters beside their registers runs before the second call and would
# fold an inverting tree into fan-outs of 40.
# With CTS_MAX_FANOUT (release 2.0) the tree builder takes the library's
# fan-out limit as a design limit, which it then keeps at the top of each
# tap's tree too: without it, run v2h put 11 loads on a tap's net.
if { [info exists ::env(CTS_MAX_FANOUT)] && $::env(CTS_MAX_FANOUT) ne "" } {
  set_max_fanout $::env(CTS_MAX_FANOUT) [current_design]
}

set gated_nets {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" } {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
#
# CTS_LEAF_BUFFERS (release 2.0) names the buffers that may drive a leaf
# cluster, sized by its load; without it the tree builder picks them from
# the whole library.
set tree_buffers {}
if { [info exists ::env(CTS_LEAF_BUFFERS)] && $::env(CTS_LEAF_BUFFERS) ne "" } {
  set tree_buffers [list -sink_clustering_buffer $::env(CTS_LEAF_BUFFERS)]
}
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -no_inverters {*}$tree_buffers

# With CTS_HOLD_GATED_TREES = 1 (release 2.0) the gated trees keep their
# buffers as built. The tap trees' call would otherwise size them up to
# bring the gated registers earlier: run v2c's gated leaves went from
# buf_4 to buf_16 there, while at most 3 in 10 of them move in a cycle.
if { [info exists ::env(CTS_HOLD_GATED_TREES)] && $::env(CTS_HOLD_GATED_TREES) } {
  set held_tree 0
  foreach name $gated_nets {
    set pending [list [$block findNet $name]]
    while { [llength $pending] > 0 } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } continue
        set inst [$iterm getInst]
        if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
          $inst setDoNotTouch 1
          incr held_tree
          lappend pending [[$inst findITerm X] getNet]
        }
      }
    }
  }
  utl::info FLW 912 "Gated tree buffers held as built: $held_tree."
}

# With CTS_RING_CLUSTER_SIZE (release 2.0) the ring_clk tree gets a call of
# its own with smaller leaf clusters, so that its leaves keep room for a
# spare flip-flop of a metal-only fix: with clusters of 8 and the small leaf
# buffers, run v2 filled every one of its 52 leaves.
set tap_nets [lmap index [lsort -integer [dict keys $taps]] { [dict get $taps $index] getName }]
set ring_net [[[$block findBTerm ring_clk] getNet] getName]
if { [info exists ::env(CTS_RING_CLUSTER_SIZE)] && $::env(CTS_RING_CLUSTER_SIZE) ne "" } {
  clock_tree_synthesis -clk_nets [list $ring_net] -sink_clustering_size $::env(CTS_RING_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) {*}$tree_buffers
} else {
  lappend tap_nets $ring_net
}
set ::env(CTS_ARGS) [list -clk_nets $tap_nets -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) {*}$tree_buffers]
utl::info FLW 911 "clk trunk: [llength $sinks] sinks on [dict size $taps] taps ($grouped by their scan group), [llength $gated_nets] gated trees."
