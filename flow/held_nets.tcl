# ----------------------------------------------------------------------------
# held_nets.tcl  Routed nets held fixed during incremental routing
# ----------------------------------------------------------------------------

# The detailed router takes special wiring as fixed. A held net has its
# wire shapes copied into special wiring and is marked special, so the
# router routes around it and leaves its own wiring as it is. Releasing
# the net removes the copies and clears the mark.

set held_path_iterator [odb::dbWirePathItr]
set held_path          [odb::dbWirePath]
set held_path_shape    [odb::dbWirePathShape]

# Shapes of a routed net, each as {kind object layer box origin}. A via
# gives its via and bottom layer and a wire its layer. A via of the block
# alone, without a via of the technology, is taken as one from Metal1.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return {}
  }
  set shapes {}
  $::held_path_iterator begin $wire
  while {[$::held_path_iterator getNextPath $::held_path]} {
    while {[$::held_path_iterator getNextShape $::held_path_shape]} {
      set shape [$::held_path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set point  [$::held_path_shape cget -point]
        set origin [list [$point getX] [$point getY]]
        set via    [$shape getTechVia]
        if {$via == "NULL"} {
          lappend shapes [list via [$shape getVia] Metal1 $box $origin]
        } else {
          lappend shapes [list via $via [[$via getBottomLayer] getName] $box $origin]
        }
      } else {
        set layer [$shape getTechLayer]
        lappend shapes [list wire $layer [$layer getName] $box {}]
      }
    }
  }
  return $shapes
}

# Hold a net, with its shapes from wire_shapes if already read
proc hold_net {net {shapes {}}} {
  if {[llength $shapes] == 0} {
    set shapes [wire_shapes $net]
  }
  set copy [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    lassign $shape kind object layer box origin
    if {$kind == "via"} {
      odb::dbSBox_create $copy $object {*}$origin NONE
    } else {
      odb::dbSBox_create $copy $object {*}$box NONE
    }
  }
  $net setSpecial
}

proc release_net {net} {
  foreach copy [$net getSWires] {
    odb::dbSWire_destroy $copy
  }
  $net clearSpecial
}
