# ----------------------------------------------------------------------------
# clock_balance.tcl  Tap trees of clk brought to one latency
# ----------------------------------------------------------------------------
# The tree builder builds each tap's tree on its own, and a column whose
# largest gated group is smaller gets a shorter tree. Buffers are therefore
# put in front of the earlier taps, one at a time, until the middle of each
# tap's latency window lies within half a buffer of the latest tap's. The
# latency is the latest arrival over the loaded corners, which is the slow
# corner's, on the placed wires.

set block [ord::get_db_block]
set db    [ord::get_db]

set balance_buffer [$db findMaster sg13g2_buf_4]
set balance_limit  8
# First guess of the delay that one such buffer adds; each round measures it
set balance_step   0.12

source $::env(FLOW_DIR)/netlist.tcl

# The tap that a register's clock pin hangs below, or -1.
proc tap_of {iterm} {
  while 1 {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return -1
    }
    set driver [net_driver $net]
    if { $driver eq "" || [string match *dbBTerm* $driver] } {
      return -1
    }
    set inst [$driver getInst]
    if { [regexp {^clk_tap_(\d+)$} [$inst getName] -> index] } {
      return $index
    }
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] } {
      set iterm [$inst findITerm A]
    } elseif { $master eq "sg13g2_slgcp_1" } {
      set iterm [$inst findITerm CLK]
    } else {
      return -1
    }
  }
}

# Earliest and latest clock arrival of each tap's registers
proc tap_windows {pins_by_tap} {
  estimate_parasitics -placement
  set windows {}
  dict for {tap pins} $pins_by_tap {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    dict set windows $tap [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  return $windows
}

proc window_middle {window} {
  expr {([lindex $window 0] + [lindex $window 1]) / 2.0}
}

# ---------------------------------------------------------------- registers by tap

set pins_by_tap {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock==1"] {
  set tap [tap_of [sta::sta_to_db_pin $pin]]
  if { $tap >= 0 } {
    dict lappend pins_by_tap $tap $pin
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst findITerm A_CLK] ne "NULL" } {
    set tap [tap_of [$inst findITerm A_CLK]]
    if { $tap >= 0 } {
      dict lappend pins_by_tap $tap [get_pins "[$inst getName]/A_CLK"]
    }
  }
}

# ---------------------------------------------------------------- delay ahead of the early taps

set windows [tap_windows $pins_by_tap]
dict for {tap window} $windows {
  utl::info FLW 921 [format "clk tap %d before balancing: %.3f .. %.3f ns" $tap {*}$window]
}

# The latest tap sets the target, which stays fixed; each early tap takes
# buffers while it lies more than half of its last buffer's delay short.
set target [tcl::mathfunc::max {*}[lmap window [dict values $windows] { window_middle $window }]]
set added  0
set step   {}
dict for {tap window} $windows {
  dict set step $tap $balance_step
}
for {set round 0} {$round < $balance_limit} {incr round} {
  set early {}
  dict for {tap window} $windows {
    if { $target - [window_middle $window] > [dict get $step $tap] / 2.0 } {
      lappend early $tap
    }
  }
  if { [llength $early] == 0 } break

  foreach tap $early {
    set inst  [$block findInst clk_tap_$tap]
    set input [$inst findITerm A]
    set net   [$input getNet]
    set name  "clk_tap_${tap}_delay_$round"
    set delay [odb::dbInst_create $block $balance_buffer $name]
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    set out [odb::dbNet_create $block "${name}_out"]
    $out setSigType CLOCK
    $inst setDoNotTouch 0
    $input disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $out
    $input connect $out
    $inst setDoNotTouch 1
    $delay setDoNotTouch 1
    incr added
  }
  detailed_placement
  set before  $windows
  set windows [tap_windows $pins_by_tap]
  foreach tap $early {
    dict set step $tap [expr {max(0.02, [window_middle [dict get $windows $tap]] - [window_middle [dict get $before $tap]])}]
  }
}

dict for {tap window} $windows {
  utl::info FLW 922 [format "clk tap %d after balancing: %.3f .. %.3f ns" $tap {*}$window]
}
utl::info FLW 923 "Balancing buffers ahead of the clk taps: $added."
