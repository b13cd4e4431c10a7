# ----------------------------------------------------------------------------
# scan_replace.tcl  Scan flip-flops in place of the plain ones
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Scan enable net
set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Each flip-flop keeps its name and nets. Its scan input reads the data net
# until the chains are stitched after the first placement.
set swapped 0
set left    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![dict exists $scan_twin [$master getName]] } {
    if { [$master isSequential] && ![$master isBlock] && [$master getName] ne "sg13g2_slgcp_1" } {
      incr left
      utl::warn FLW 801 "[$inst getName] ([$master getName]) has no scan twin."
    }
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set data_net [dict get $nets D]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin [$master getName]]] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect $data_net
  incr swapped
}

# ---------------------------------------------------------------- test enables of inferred clock gates

# Synthesis ties low the test enable of each clock gate that it infers
# (release 2.0). Such a gate takes the net of the RTL's own gates, which
# comes from scan_mode, so that every gate stays open in scan mode as the
# RTL's do. Releases 1.0 to 1.3 have no such gate.
source $::env(FLOW_DIR)/netlist.tcl

set mode_net ""
set tied     {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } continue
  set test_pin [$inst findITerm SCE]
  set source   [source_of $test_pin]
  if { [port_name $source] eq "scan_mode" } {
    if { $mode_net eq "" } {
      set mode_net [$test_pin getNet]
    }
  } elseif { $source ne "" && [[[$source getInst] getMaster] getName] eq "sg13g2_tielo" } {
    lappend tied $test_pin
  }
}
if { [llength $tied] > 0 } {
  if { $mode_net eq "" } {
    utl::error FLW 804 "[llength $tied] clock gates have a tied test enable, and no gate's test enable comes from scan_mode."
  }
  foreach test_pin $tied {
    set tie_net [$test_pin getNet]
    $test_pin disconnect
    $test_pin connect $mode_net
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
}

global_connect

utl::info FLW 805 "Inferred clock gates given the test enable of the RTL's gates: [llength $tied]."
utl::info FLW 802 "Scan flip-flops: $swapped swapped, $left without a scan twin."
if { $left > 0 } {
  utl::error FLW 803 "Every flip-flop of the design must have a scan twin."
}
