# ----------------------------------------------------------------------------
# eco1.tcl  Subarray mask added to the routed release 1.0 block
# ----------------------------------------------------------------------------
# Run by the flow's "run" target on a copy of release 1.0's 6_final.odb.
# Every new cell is named eco1_* or after its RTL register, is placed in
# free sites near its fan-in while every 1.0 cell is locked, and only the
# nets whose pins change are routed again. Writes 6_1_fill.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_start.odb eco1_start.sdc
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco1_changes.txt w]

# ---------------------------------------------------------------- queries

proc eco_fail {message} {
  error "ECO: $message"
}

source $::env(FLOW_DIR)/eco_queries.tcl

proc net_of {name} {
  set net [$::block findNet [escaped $name]]
  if {$net == "NULL"} {
    error "ECO: no net $name in the start database"
  }
  return $net
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Of the nets in candidates, the one nearest point whose driver can take
# extra loads within the Liberty fanout limit of 8
set max_fanout 8

proc nearest_with_room {candidates point extra} {
  set best "NULL"
  set best_distance 0
  foreach net $candidates {
    if {[llength [sinks $net]] + $extra > $::max_fanout} {
      continue
    }
    set source [driver $net]
    if {$source == "NULL"} {
      set gap 0
    } else {
      set gap [distance $source $point]
    }
    if {$best == "NULL" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best == "NULL"} {
    error "ECO: no net with room for $extra loads among [llength $candidates]"
  }
  return $best
}

# As nearest_with_room, for a signal whose nets are all full: a new buffer
# on the nearest net takes over that net's sink nearest point, and the new
# loads join it.
proc tap_signal {nets point extra} {
  if {[catch {nearest_with_room $nets $point $extra} net] == 0} {
    return $net
  }
  set net [lindex [lsort -command [list by_distance $point] $nets] 0]
  set moved [lindex [lsort -command [list pin_distance $point] [sinks $net]] 0]
  set copy [add_net "eco1_fanout_[llength $::eco_nets]"]
  wire [add_cell "eco1_fanout_[llength $::eco_cells]" sg13g2_buf_1 $point] [list A $net X $copy]
  move_sinks [list $moved] $copy
  return $copy
}

proc by_distance {point a b} {
  set source_a [driver $a]
  set source_b [driver $b]
  return [expr {[distance $source_a $point] - [distance $source_b $point]}]
}

proc by_x {a b} {
  return [expr {[lindex [center $a] 0] - [lindex [center $b] 0]}]
}

proc pin_distance {point a b} {
  return [expr {[distance [$a getInst] $point] - [distance [$b getInst] $point]}]
}

# Registers by their RTL name. A register that resets to 1 holds its
# complement, so its output is not the RTL signal and is refused here.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] != "NULL" && [regexp {^(.*)\$(_[A-Z0-9_]+_)$} [plain [$inst getName]] -> register kind]} {
    dict set registers $register [list $inst $kind]
  }
}

proc register_net {name} {
  if {![dict exists $::registers $name]} {
    error "ECO: no register $name in the start database"
  }
  lassign [dict get $::registers $name] inst kind
  if {[string match *1P_ $kind]} {
    error "ECO: register $name holds its complement"
  }
  return [pin_net $inst Q]
}

# The copy of a register's signal nearest point, with room for extra loads
proc tap_register {name point {extra 1}} {
  return [tap_signal [signal_nets [register_net $name]] $point $extra]
}

# ---------------------------------------------------------------- edits

set eco_cells {}
set eco_nets  {}
set touched   {}

proc add_cell {name master point} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] [escaped $name]]
  if {$cell == "NULL"} {
    error "ECO: could not create $name ($master)"
  }
  lassign $point x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend ::eco_cells $cell
  return $cell
}

# ECO nets are named eco1_net_*, apart from their cells' names; a
# register's output net takes the register's RTL name.
proc add_net {name} {
  regsub {^eco1_} $name {eco1_net_} name
  set net [odb::dbNet_create $::block [escaped $name]]
  $net setSigType SIGNAL
  lappend ::eco_nets $net
  return $net
}

proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc wire {cell pins} {
  foreach {pin net} $pins {
    [$cell findITerm $pin] connect $net
    touch $net
  }
}

# Moves the input pins iterms from their net to net. Register inputs among
# them are kept for the hold check.
set rewired_endpoints {}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    if {[[$iterm getInst] findITerm CLK] != "NULL"} {
      lappend ::rewired_endpoints $iterm
    }
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  touch $net
}

# Registers take a clock leaf, a scan enable and, for a reset, a copy of
# the domain's reset tree near them, all within the fanout limit.
# Only leaves that clock flip-flops alone are taken. Those that clock an
# SRAM or a clock gate arrive early by design, and a register there would
# widen the skew.
proc leaf_nets {pattern} {
  set result {}
  foreach net [$::block getNets] {
    if {![string match $pattern [$net getName]]} {
      continue
    }
    set registers_only 1
    foreach sink [sinks $net] {
      if {[[$sink getInst] findITerm SCD] == "NULL"} {
        set registers_only 0
      }
    }
    if {$registers_only} {
      lappend result $net
    }
  }
  return $result
}

proc nets_on_pin {pin pattern} {
  set result {}
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]] || [$inst findITerm SCD] == "NULL"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
      set net [$iterm getNet]
      if {[lsearch -exact $result $net] < 0} {
        lappend result $net
      }
    }
  }
  return $result
}

set scan_enable_nets [nets_on_pin SCE *]

# A new register takes, of the eight nearest leaves with room, the one
# whose registers' clock arrives nearest the median of its clock's
# registers, so that it stays inside release 1.0's skew. Arrivals are taken
# on release 1.0's extracted wires, before any edit.
set leaf_means [dict create]

proc measure_leaves {} {
  foreach net [leaf_nets clknet_leaf_*] {
    set total 0.0
    set count 0
    foreach sink [sinks $net] {
      set pin [get_pins -quiet "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
    if {$count > 0} {
      dict set ::leaf_means $net [expr {$total / $count}]
    }
  }
}

proc pick_clock {pattern point} {
  set open {}
  set means {}
  dict for {net mean} $::leaf_means {
    if {[string match $pattern [$net getName]]} {
      lappend means $mean
      if {[llength [sinks $net]] < $::max_fanout} {
        lappend open $net
      }
    }
  }
  set means  [lsort -real $means]
  set median [lindex $means [expr {[llength $means] / 2}]]
  set best "NULL"
  set best_gap 0
  foreach net [lrange [lsort -command [list by_distance $point] $open] 0 7] {
    set gap [expr {abs([dict get $::leaf_means $net] - $median)}]
    if {$best == "NULL" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best == "NULL"} {
    set sizes {}
    dict for {net mean} $::leaf_means {
      if {[string match $pattern [$net getName]]} {
        lappend sizes [llength [sinks $net]]
      }
    }
    error "ECO: no clock leaf $pattern with room, of [llength $means] that clock registers alone ([lsort -integer $sizes])"
  }
  return $best
}

# reset is "tie" for a register without reset, or the nets of a reset tree.
proc add_register {name q_net d_net clock_pattern reset point} {
  set flop  [add_cell $name sg13g2_sdfrbpq_1 $point]
  set clock [pick_clock $clock_pattern $point]
  set enable [nearest_with_room $::scan_enable_nets $point 1]
  if {$reset == "tie"} {
    set tie [add_cell eco1_tie_[llength $::eco_cells] sg13g2_tiehi $point]
    set reset [add_net eco1_tie_[llength $::eco_nets]]
    wire $tie [list L_HI $reset]
  } else {
    set reset [nearest_with_room $reset $point 1]
  }
  wire $flop [list CLK $clock SCE $enable RESET_B $reset D $d_net Q $q_net]
  return $flop
}

# ---------------------------------------------------------------- scan stitching

# New registers join a chain of their own clock: ahead of a chain register
# whose scan input comes straight from another register, nearest the new
# ones. The chain then runs old -> new... -> next.
proc stitch {flops leaf_pattern} {
  set point [centroid $flops]
  set best "NULL"
  set best_distance 0
  foreach inst [$::block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd == "NULL" || [$scd getNet] == "NULL" || [lsearch -exact $flops $inst] >= 0} {
      continue
    }
    if {![string match $leaf_pattern [[pin_net $inst CLK] getName]]} {
      continue
    }
    set source [driver [$scd getNet]]
    if {$source == "NULL" || [$source findITerm SCD] == "NULL" || [lsearch -exact $flops $source] >= 0} {
      continue
    }
    set gap [distance $inst $point]
    if {$best == "NULL" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best == "NULL"} {
    error "ECO: no chain register on $leaf_pattern to stitch ahead of"
  }
  set previous [pin_net $best SCD]
  foreach flop $flops {
    wire $flop [list SCD $previous]
    set previous [pin_net $flop Q]
  }
  move_sinks [list [$best findITerm SCD]] $previous
  puts $::report "scan: [llength $flops] registers ahead of [$best getName]"
}

# ---------------------------------------------------------------- start database

# Fill cells give way and are placed again at the end. The other cells of
# release 1.0 and their places are kept to check that none moved.
remove_fillers
extract_parasitics -ext_model_file $::env(RCX_RULES)
measure_leaves
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ---------------------------------------------------------------- ring node: SUBARRAY_MASK

# Register 0x007 is decoded from all ten address bits.
set node      u_ring.u_node
set node_near [center [lindex [dict get $registers "$node.dwell_setting\[0\]"] 0]]

proc node_bit {name} {
  return [tap_register "$::node.$name" $::node_near]
}

set address_high [add_net eco1_address_high]
set address_mid  [add_net eco1_address_mid]
set address_low  [add_net eco1_address_low]
set address_mask [add_net eco1_address_mask]
wire [add_cell eco1_address_high sg13g2_nor4_1 $node_near] [list \
  A [node_bit {access_address[9]}] B [node_bit {access_address[8]}] \
  C [node_bit {access_address[7]}] D [node_bit {access_address[6]}] Y $address_high]
wire [add_cell eco1_address_mid sg13g2_nor3_1 $node_near] [list \
  A [node_bit {access_address[5]}] B [node_bit {access_address[4]}] C [node_bit {access_address[3]}] Y $address_mid]
wire [add_cell eco1_address_low sg13g2_and3_1 $node_near] [list \
  A [node_bit {access_address[2]}] B [node_bit {access_address[1]}] C [node_bit {access_address[0]}] X $address_low]
wire [add_cell eco1_address_mask sg13g2_and3_1 $node_near] [list \
  A $address_high B $address_mid C $address_low X $address_mask]

# Write strobe, and read of 0x007 in the cycle after the header unless a
# new header is decoded, as the output register's select does. The header
# decode is the data input of access_read.
set header_read [pin_net [lindex [dict get $registers "$node.access_read"] 0] D]
set mask_write  [add_net eco1_mask_write]
set read_word   [add_net eco1_read_word]
set mask_read   [add_net eco1_mask_read]
wire [add_cell eco1_mask_write sg13g2_and2_1 $node_near] [list A [node_bit access_write] B $address_mask X $mask_write]
wire [add_cell eco1_read_word sg13g2_nor2b_1 $node_near] [list \
  A [tap_signal [signal_nets $header_read] $node_near 1] B_N [node_bit access_read] Y $read_word]
wire [add_cell eco1_mask_read sg13g2_and2_1 $node_near] [list A $read_word B $address_mask X $mask_read]

# The register resets to 0xF, so, as synthesis does, each flip-flop holds
# the complement and resets to 0.
set ring_reset [nets_on_pin RESET_B "$node.dwell_setting*"]
set mask_flops {}
set mask_value {}
set mask_complement {}
for {set bit 0} {$bit < 4} {incr bit} {
  set stored  [add_net "eco1_subarray_mask_n\[$bit\]"]
  set next    [add_net "eco1_subarray_mask_next\[$bit\]"]
  set data_n  [add_net "eco1_mask_data_n\[$bit\]"]
  set value   [add_net "eco1_subarray_mask\[$bit\]"]
  wire [add_cell eco1_mask_data_n_$bit sg13g2_inv_1 $node_near] [list A [node_bit "mid_data\[$bit\]"] Y $data_n]
  wire [add_cell eco1_mask_next_$bit sg13g2_mux2_1 $node_near] [list A0 $stored A1 $data_n S $mask_write X $next]
  wire [add_cell eco1_mask_value_$bit sg13g2_inv_1 $node_near] [list A $stored Y $value]
  lappend mask_flops [add_register "$node.subarray_mask\[$bit\]\$_DFFE_PP1P_" $stored $next clknet_leaf_*_ring_clk $ring_reset $node_near]
  lappend mask_value $value
  lappend mask_complement $stored
}

# Read of 0x007: the mask joins bits 3:0 of the output register's data,
# which are 0 for this address in 1.0.
for {set bit 0} {$bit < 4} {incr bit} {
  set output [inst_of "$node.ring_out_data\[$bit\]\$_DFF_P_"]
  set d_pin  [$output findITerm D]
  set old_d  [$d_pin getNet]
  if {[llength [sinks $old_d]] != 1} {
    error "ECO: ring_out_data\[$bit\] shares its data net"
  }
  set new_d [add_net "eco1_ring_out_next\[$bit\]"]
  wire [add_cell eco1_mask_readout_$bit sg13g2_a21o_1 [center $output]] [list \
    A1 $mask_read A2 [lindex $mask_value $bit] B1 $old_d X $new_d]
  move_sinks [list $d_pin] $new_d
}

# ---------------------------------------------------------------- ring node: START refused at mask 0

# Synthesis formed the START's DWELL check as one net, ~start | dwell_legal,
# feeding the refusal alone: it is ANDed with ~(start & mask == 0). The
# check below makes sure that the net still reads only the DWELL and
# CONTROL data registers.
set start_legal [net_of _01101_]
set support {}
set frontier [list [driver $start_legal]]
set seen {}
while {[llength $frontier] > 0} {
  set inst [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[lsearch -exact $seen $inst] >= 0} {
    continue
  }
  lappend seen $inst
  if {[$inst findITerm SCD] != "NULL"} {
    lappend support [regsub {\[[0-9]+\]\$.*$} [plain [$inst getName]] {}]
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] == "INPUT" && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL"} {
      set source [driver [$iterm getNet]]
      if {$source != "NULL"} {
        lappend frontier $source
      }
    }
  }
}
if {[lsort -unique $support] != [list "$node.dwell_setting" "$node.mid_data"]} {
  error "ECO: net _01101_ reads [lsort -unique $support], not the DWELL check"
}

set mask_zero   [add_net eco1_mask_zero]
set start_write [add_net eco1_start_write]
set start_ok    [add_net eco1_start_ok]
set start_legal_new [add_net eco1_start_legal]
set refuse_near [center [driver $start_legal]]
wire [add_cell eco1_mask_zero sg13g2_and4_1 $refuse_near] [list \
  A [lindex $mask_complement 0] B [lindex $mask_complement 1] C [lindex $mask_complement 2] D [lindex $mask_complement 3] X $mask_zero]
wire [add_cell eco1_start_write sg13g2_nor2b_1 $refuse_near] [list A [node_bit {mid_data[1]}] B_N [node_bit {mid_data[0]}] Y $start_write]
wire [add_cell eco1_start_ok sg13g2_nand2_1 $refuse_near] [list A $start_write B $mask_zero Y $start_ok]
set old_sinks [sinks $start_legal]
wire [add_cell eco1_start_legal sg13g2_and2_1 $refuse_near] [list A $start_legal B $start_ok X $start_legal_new]
move_sinks $old_sinks $start_legal_new

# ---------------------------------------------------------------- ring node: payload bits 69:66

# Payload bit 0's load select is the accepted CONTROL write: the a22oi in
# front of its data inverter pairs it with the HEADER bit.
proc load_select {register data} {
  set flop  [inst_of $register]
  set gate  [driver [pin_net [driver [pin_net $flop D]] A]]
  if {[[$gate getMaster] getName] != "sg13g2_a22oi_1"} {
    error "ECO: $register is not loaded through an a22oi"
  }
  foreach {data_pin select_pin} {A1 A2 A2 A1 B1 B2 B2 B1} {
    if {[plain [[pin_net $gate $data_pin] getName]] == $data} {
      return [pin_net $gate $select_pin]
    }
  }
  error "ECO: $register does not load $data"
}

set accept [load_select "$node.command_payload\[0\]\$_DFFE_PP_" "$node.header_setting\[0\]"]
set payload_near [center [inst_of "$node.command_payload\[65\]\$_DFFE_PP_"]]
set payload_flops {}
set payload_value {}
for {set bit 0} {$bit < 4} {incr bit} {
  set index  [expr {66 + $bit}]
  set stored [add_net "$node.command_payload\[$index\]"]
  set next   [add_net "eco1_payload_next\[$index\]"]
  wire [add_cell eco1_payload_next_$index sg13g2_mux2_1 $payload_near] [list \
    A0 $stored A1 [lindex $mask_value $bit] S [tap_signal [signal_nets $accept] $payload_near 1] X $next]
  lappend payload_flops [add_register "$node.command_payload\[$index\]\$_DFFE_PP_" $stored $next clknet_leaf_*_ring_clk tie $payload_near]
  lappend payload_value $stored
}

stitch [concat $mask_flops $payload_flops] clknet_leaf_*_ring_clk

# ---------------------------------------------------------------- core: command copy bits 69:66

set core u_ring.u_core
set take [load_select "$core.command_copy\[0\]\$_DFFE_PP_" "$node.command_payload\[0\]"]
set copy_near [center [inst_of "$core.command_copy\[65\]\$_DFFE_PP_"]]
set copy_flops {}
set copy_value {}
for {set bit 0} {$bit < 4} {incr bit} {
  set index  [expr {66 + $bit}]
  set stored [add_net "$core.command_copy\[$index\]"]
  set next   [add_net "eco1_copy_next\[$index\]"]
  wire [add_cell eco1_copy_next_$index sg13g2_mux2_1 $copy_near] [list \
    A0 $stored A1 [lindex $payload_value $bit] S [tap_signal [signal_nets $take] $copy_near 1] X $next]
  lappend copy_flops [add_register "$core.command_copy\[$index\]\$_DFFE_PP_" $stored $next clknet_leaf_*_clk_tap_*_out tie $copy_near]
  lappend copy_value $stored
}

# ---------------------------------------------------------------- scheduler: sweep mask

# Copied with THRESHOLD when a START is taken; no reset, as the other
# settings copies.
set start [load_select "u_sched.threshold\[0\]\$_DFFE_PP_" "$core.command_copy\[32\]"]

# ---------------------------------------------------------------- sum: masked metrics

# Each metric bit enters the pair adders through the nets of its buffer
# tree that feed the adders' cone; an AND with the subarray's mask bit
# takes over those pins. Metric banks and capture keep the ungated net.
set adder_cone {}
set frontier {}
foreach inst [$block getInsts] {
  if {[string match {u_sum.pair??_sum*} [$inst getName]] && [$inst findITerm D] != "NULL"} {
    lappend frontier [driver [pin_net $inst D]]
  }
}
while {[llength $frontier] > 0} {
  set inst [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {$inst == "NULL" || [$inst findITerm SCD] != "NULL" || [[$inst getMaster] isBlock] || [lsearch -exact $adder_cone $inst] >= 0} {
    continue
  }
  lappend adder_cone $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] == "INPUT" && [$iterm getNet] != "NULL"} {
      lappend frontier [driver [$iterm getNet]]
    }
  }
}

# A cell of the cone whose output also reaches other logic (an inverter of
# a metric bit that the metric bank's compare shares, say) is shared: its
# adder loads move to a copy of it on the masked net.
set adder_pairs [dict create]
foreach inst [$block getInsts] {
  if {[string match {u_sum.pair??_sum*} [$inst getName]]} {
    dict set adder_pairs $inst 1
  }
}
set exclusive [dict create]
foreach inst $adder_cone {
  dict set exclusive $inst 1
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [dict keys $exclusive] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] != "OUTPUT" || [$iterm getNet] == "NULL"} {
        continue
      }
      foreach sink [sinks [$iterm getNet]] {
        set load [$sink getInst]
        if {![dict exists $exclusive $load] && ![dict exists $adder_pairs $load]} {
          dict unset exclusive $inst
          set changed 1
          break
        }
      }
    }
  }
}
puts $report "adder cone: [llength $adder_cone] cells, [dict size $exclusive] of them exclusive"

# The pins of net that the sum alone reads: those of exclusive cells, and
# those of copies of shared inverters made on gated
proc sum_pins {net gated} {
  set pins {}
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    if {[lsearch -exact $::adder_cone $inst] < 0 || [is_buffer $inst]} {
      continue
    }
    if {[dict exists $::exclusive $inst]} {
      lappend pins $iterm
    } elseif {[[$inst getMaster] getName] == "sg13g2_inv_1"} {
      set output [pin_net $inst Y]
      set loads {}
      foreach sink [sinks $output] {
        if {[dict exists $::exclusive [$sink getInst]] || [dict exists $::adder_pairs [$sink getInst]]} {
          lappend loads $sink
        }
      }
      set copy [add_net "eco1_masked_[plain [$inst getName]]"]
      wire [add_cell "eco1_masked_[plain [$inst getName]]" sg13g2_inv_1 [center $inst]] [list A $gated Y $copy]
      move_sinks $loads $copy
    } else {
      error "ECO: [$inst getName] is shared by the sum and other logic"
    }
  }
  return $pins
}

set sweep_flops {}
for {set subarray 0} {$subarray < 4} {incr subarray} {
  set gates {}
  set entries {}
  for {set bit 0} {$bit < 14} {incr bit} {
    set metric [net_of "u_corr$subarray.u_combiner.metric\[$bit\]"]
    set count 0
    foreach net [signal_nets $metric] {
      set readers {}
      foreach iterm [sinks $net] {
        set inst [$iterm getInst]
        if {[lsearch -exact $adder_cone $inst] >= 0 && ![is_buffer $inst]} {
          lappend readers $inst
        }
      }
      if {[llength $readers] == 0} {
        continue
      }
      set gated [add_net "eco1_masked${subarray}_${bit}_$count"]
      set gate  [add_cell "eco1_masked${subarray}_${bit}_$count" sg13g2_and2_1 [centroid $readers]]
      wire $gate [list A $net X $gated]
      move_sinks [sum_pins $net $gated] $gated
      lappend gates $gate
      incr count
    }
    if {$count == 0} {
      error "ECO: metric bit $bit of subarray $subarray does not reach the adders"
    }
  }

  # The mask bit reaches its gates through buffers within the fanout limit.
  set near   [centroid $gates]
  set stored [add_net "u_sched.sweep_mask\[$subarray\]"]
  set next   [add_net "eco1_sweep_next\[$subarray\]"]
  wire [add_cell eco1_sweep_next_$subarray sg13g2_mux2_1 $near] [list \
    A0 $stored A1 [lindex $copy_value $subarray] S [tap_signal [signal_nets $start] $near 1] X $next]
  set flop [add_register "u_sched.sweep_mask\[$subarray\]\$_DFFE_PP_" $stored $next clknet_leaf_*_clk_tap_*_out tie $near]
  lappend sweep_flops $flop
  set groups [expr {([llength $gates] + $max_fanout - 1) / $max_fanout}]
  set size   [expr {([llength $gates] + $groups - 1) / $groups}]
  set gates  [lsort -command by_x $gates]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $gates [expr {$group * $size}] [expr {$group * $size + $size - 1}]]
    set copy [add_net "eco1_sweep_mask${subarray}_$group"]
    wire [add_cell "eco1_sweep_mask${subarray}_$group" sg13g2_buf_2 [centroid $members]] [list A $stored X $copy]
    foreach gate $members {
      wire $gate [list B $copy]
    }
  }
  puts $report "sum: subarray $subarray, [llength $gates] gates, $groups mask buffers"
}

# The core's new registers join a chain of the tap group of their clock
# leaf: the copy bits, which sit together, in one run for each group, and
# each sweep-mask bit on its own next to its gates, so that no scan wire
# crosses the block.
set tap_groups [dict create]
foreach flop $copy_flops {
  regsub {^clknet_leaf_[0-9]+_} [[pin_net $flop CLK] getName] {clknet_leaf_*_} leaves
  dict lappend tap_groups $leaves $flop
}
foreach flop $sweep_flops {
  regsub {^clknet_leaf_[0-9]+_} [[pin_net $flop CLK] getName] {clknet_leaf_*_} leaves
  dict lappend tap_groups "$leaves [$flop getName]" $flop
}
dict for {group flops} $tap_groups {
  stitch $flops [lindex $group 0]
}

# ---------------------------------------------------------------- placement and routing

# Only new cells move: every other cell is locked while they are legalized,
# and must be where release 1.0 put it afterwards. The nets whose pins
# changed lose their wires and are routed again.
proc route_changes {} {
  set status [dict create]
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::eco_cells $inst] < 0} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement {400 60}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
      $inst setPlacementStatus [dict get $status $name]
    }
  }
  check_placement -verbose
  global_connect

  set moved 0
  dict for {name place} $::start_places {
    set inst [$::block findInst $name]
    if {$inst == "NULL"} {
      error "ECO: cell $name of release 1.0 was removed"
    }
    if {[list [$inst getLocation] [$inst getOrient]] != $place} {
      incr moved
    }
  }
  if {$moved > 0} {
    error "ECO: $moved cells of release 1.0 moved"
  }

  incr ::rerouted [llength $::touched]
  foreach net $::touched {
    set old_wire [$net getWire]
    if {$old_wire != "NULL"} {
      odb::dbWire_destroy $old_wire
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt
  set overflow 0
  foreach category [$::block getMarkerCategories] {
    if {[$category getName] eq "Global route"} {
      incr overflow [$category getMarkerCount]
    }
  }
  puts $::report "global routing of the changed nets: $overflow gcell edges over capacity"
  if {$overflow > 0} {
    error "ECO: global routing left $overflow gcell edges over capacity"
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed 1 -verbose 1
  set ::touched {}
}

set rerouted 0
route_changes

# ---------------------------------------------------------------- hold on the changed paths

# Hold is checked at the fast corner on extracted wires, at the endpoints
# that the ECO made or rewired, to the flow's margin. A delay cell goes in
# front of each endpoint that misses it, and the changed nets are routed
# again. Release 1.0's other endpoints are not touched.
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) * 1e-9}]
set changed_endpoints {}
foreach cell $eco_cells {
  foreach pin {D SCD} {
    set iterm [$cell findITerm $pin]
    if {$iterm != "NULL"} {
      lappend changed_endpoints [get_pins -quiet "[$cell getName]/$pin"]
    }
  }
}
foreach iterm $rewired_endpoints {
  lappend changed_endpoints [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set hold_round 0
while {1} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set misses [find_timing_paths -to $changed_endpoints -path_delay min -corner fast \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
  puts $report "hold round $hold_round: [llength $misses] changed endpoints under the margin"
  if {[llength $misses] == 0} {
    break
  }
  incr hold_round
  if {$hold_round > 2} {
    error "ECO: hold still missed after two rounds of delay cells"
  }
  global_route -start_incremental
  foreach miss $misses {
    set pin     [$miss pin]
    set name    [get_full_name $pin]
    set deficit [expr {($hold_margin - [$miss slack]) * 1e9}]
    set master  [expr {$deficit < 0.1 ? "sg13g2_dlygate4sd1_1" : $deficit < 0.2 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd3_1"}]
    set inst    [inst_of [plain [get_full_name [get_cells -of_objects $pin]]]]
    set iterm   [$inst findITerm [get_property $pin lib_pin_name]]
    set delayed [add_net "eco1_hold_[llength $eco_nets]"]
    wire [add_cell "eco1_hold_[llength $eco_cells]" $master [center $inst]] [list A [$iterm getNet] X $delayed]
    move_sinks [list $iterm] $delayed
    puts $report [format "hold: %s %.3f ns short, %s" $name $deficit $master]
  }
  route_changes
}

set antenna_nets [check_antennas]
puts $report "antenna violations after routing: $antenna_nets"
if {$antenna_nets > 0} {
  error "ECO: $antenna_nets nets break an antenna rule after routing"
}

# ---------------------------------------------------------------- fill and report

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

puts $report "cells added: [llength $eco_cells]"
puts $report "nets added: [llength $eco_nets]"
puts $report "nets routed again: $rerouted"
foreach cell $eco_cells {
  lassign [center $cell] x y
  puts $report [format "cell %-48s %-18s %9.2f %8.2f" [$cell getName] [[$cell getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
