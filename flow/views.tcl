# ----------------------------------------------------------------------------
# views.tcl  Hand-off views of the routed block
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- design

if { [info exists ::env(VIEWS_CORNER)] } {
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# ---------------------------------------------------------------- abstract

# The straps on TopMetal1 are the block's supply pins. The writer blocks
# every layer in use over the whole die, which would hide them from the
# chip's grid, so the obstruction is taken off TopMetal1 and the pins stand
# there alone. Any other shape on that layer stops the step.
if { [info exists ::env(VIEWS_LEF)] } {
  set pin_shapes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] eq "TopMetal1" } {
          lappend pin_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" } continue
        if { [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $pin_shapes } {
          utl::error FLW 971 "[$net getName] has a shape on TopMetal1 that is no pin of the block."
        }
      }
    }
  }

  set lef_file $::env(VIEWS_LEF)
  write_abstract_lef -bloat_occupied_layers $lef_file

  set channel [open $lef_file]
  set text [read $channel]
  close $channel
  set obstructions [string first "\n  OBS\n" $text]
  set head [string range $text 0 $obstructions-1]
  set tail [string range $text $obstructions end]
  set cover {\n    LAYER TopMetal1 ;\n     RECT [^\n]*\n(?=    LAYER |  END)}
  if { $obstructions < 0 || [regsub -all $cover $tail "\n" tail] != 1 } {
    utl::error FLW 972 "The abstract has no single TopMetal1 obstruction to take off."
  }
  set channel [open $lef_file w]
  puts -nonewline $channel $head$tail
  close $channel
}

# ---------------------------------------------------------------- netlist

# Without supply pins and fill cells. The antenna diodes stay, because the
# extracted parasitics reach their pins.
if { [info exists ::env(VIEWS_NETLIST)] } {
  set fillers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master getType] eq "CORE_SPACER" } {
        lappend fillers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fillers $::env(VIEWS_NETLIST)
}

# ---------------------------------------------------------------- timing model of one corner

# Each corner is written in a session of its own: with several corners
# loaded, every model takes the slow corner's clock-to-output delays. The
# corner's own parasitics are read before and after the constraints, which
# ask for clock arrivals.
if { [info exists ::env(VIEWS_CORNER)] } {
  set corner $::env(VIEWS_CORNER)
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1

  # The mode's constraints are read without their input driver, which is
  # left to the chip's own cells. A driving cell in the constraints of a
  # timing model can enter every arc, clk's included.
  rename set_driving_cell views_set_driving_cell
  proc set_driving_cell {args} {}
  source $::env(VIEWS_MODEL_SDC)
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell

  set_propagated_clock [all_clocks]
  read_spef $::env(VIEWS_SPEF)

  write_timing_model -library_name razorbill_acq_$corner $::env(VIEWS_LIB)
}
