# ----------------------------------------------------------------------------
# netlist.tcl  Walks back through the netlist
# ----------------------------------------------------------------------------

# The driver of a net: an output pin, an input port, or "".
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  return ""
}

# Follows a pin back through buffers, inverters and clock gates to the input
# port or the cell that drives it.
proc source_of {iterm} {
  while 1 {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    set driver [net_driver $net]
    if { $driver eq "" || [string match *dbBTerm* $driver] } {
      return $driver
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] } {
      set iterm [$inst findITerm A]
    } elseif { $master eq "sg13g2_slgcp_1" } {
      set iterm [$inst findITerm CLK]
    } else {
      return $driver
    }
  }
}

proc port_name {driver} {
  if { $driver ne "" && [string match *dbBTerm* $driver] } {
    return [$driver getName]
  }
  return ""
}
