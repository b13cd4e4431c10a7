# ----------------------------------------------------------------------------
# hold_classes.tcl  Hold buffers of a layout by path and clock tap
# ----------------------------------------------------------------------------

read_db $::env(HOLD_DB)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/netlist.tcl

# The column tap, clock port or "" that clocks a register or SRAM
proc clock_tap {inst} {
  set pin [$inst findITerm CLK]
  if { $pin eq "NULL" } {
    set pin [$inst findITerm A_CLK]
  }
  if { $pin eq "NULL" } {
    return ""
  }
  while 1 {
    set net [$pin getNet]
    if { $net eq "NULL" } {
      return ""
    }
    set driver [net_driver $net]
    if { $driver eq "" } {
      return ""
    }
    if { [string match *dbBTerm* $driver] } {
      return [$driver getName]
    }
    set cell [$driver getInst]
    if { [string match clk_tap_* [$cell getName]] } {
      return [$cell getName]
    }
    set master [[$cell getMaster] getName]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] } {
      set pin [$cell findITerm A]
    } elseif { $master eq "sg13g2_slgcp_1" } {
      set pin [$cell findITerm CLK]
    } else {
      return ""
    }
  }
}

proc buffer_like {inst} {
  regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]
}

# ---------------------------------------------------------------- each hold buffer

# The launch point lies back through buffers and delay cells, the
# endpoints forward through further hold buffers.
set channel [open $::env(HOLD_OUT) w]
puts $channel "buffer\tcell\tarea_um2\tlaunch\tlaunch_tap\tendpoints\tendpoint_taps"
set count 0
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } continue
  incr count

  set driver [net_driver [[$inst findITerm A] getNet]]
  while { $driver ne "" && ![string match *dbBTerm* $driver] && [buffer_like [$driver getInst]] } {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if { $driver eq "" } {
    set launch     "none"
    set launch_tap ""
  } elseif { [string match *dbBTerm* $driver] } {
    set launch     "port:[$driver getName]"
    set launch_tap "port"
  } else {
    set launch     "[[$driver getInst] getName]/[[$driver getMTerm] getName]|[[[$driver getInst] getMaster] getName]"
    set launch_tap [clock_tap [$driver getInst]]
  }

  set frontier [list $inst]
  set endpoints {}
  set taps {}
  while { [llength $frontier] } {
    set next {}
    foreach cell $frontier {
      set net [[$cell findITerm X] getNet]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } continue
        set load [$iterm getInst]
        if { [string match hold* [$load getName]] } {
          lappend next $load
        } else {
          lappend endpoints "[$load getName]/[[$iterm getMTerm] getName]|[[$load getMaster] getName]"
          lappend taps [clock_tap $load]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend endpoints "port:[$bterm getName]"
        lappend taps port
      }
    }
    set frontier $next
  }

  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  puts $channel [join [list [$inst getName] [$master getName] $area $launch $launch_tap [join $endpoints ,] [join [lsort -unique $taps] ,]] \t]
}
close $channel
utl::info FLW 981 "$count hold buffers written to $::env(HOLD_OUT)."
