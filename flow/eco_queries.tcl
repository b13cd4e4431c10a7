# ----------------------------------------------------------------------------
# eco_queries.tcl  Queries of a routed database for the ECO stages
# ----------------------------------------------------------------------------

# Sourced by the ECO 1 and ECO 2 stages after they have set ::block. A
# stage defines eco_fail, which stops it with the stage's own message.

# The database keeps a bracket in a name escaped; the scripts write names
# plain and escape them on the way in.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc inst_of {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst == "NULL"} {
    eco_fail "no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net == "NULL"} {
    eco_fail "[plain [$inst getName]]/$pin is not connected"
  }
  return $net
}

proc sinks {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "INPUT"} {
      lappend result $iterm
    }
  }
  return $result
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} {
      return $iterm
    }
  }
  return "NULL"
}

proc driver {net} {
  set iterm [driver_iterm $net]
  return [expr {$iterm == "NULL" ? "NULL" : [$iterm getInst]}]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [string match {sg13g2_buf_*} [master_of $inst]]
}

proc is_register {inst} {
  return [expr {[$inst findITerm SCD] != "NULL"}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst point} {
  lassign [center $inst] x y
  lassign $point px py
  return [expr {abs($x - $px) + abs($y - $py)}]
}

# Every net that carries the same signal as net: up through buffers to the
# root, then down through every buffer below it.
proc signal_nets {net} {
  set root $net
  while {1} {
    set source [driver $root]
    if {$source == "NULL" || ![is_buffer $source]} {
      break
    }
    set root [pin_net $source A]
  }
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [sinks [lindex $nets $index]] {
      if {[is_buffer [$iterm getInst]]} {
        lappend nets [pin_net [$iterm getInst] X]
      }
    }
  }
  return $nets
}
