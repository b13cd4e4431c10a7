# ----------------------------------------------------------------------------
# clock_gates.tcl  Clock gates of the RTL kept as written
# ----------------------------------------------------------------------------
# Every clock gate is an sg13g2_slgcp_1 from the RTL's wrapper. The repair
# steps would size, merge or drop cells put in by hand, so the gates are held
# as they are, and each one's test enable must come from scan_mode.

source $::env(FLOW_DIR)/netlist.tcl

set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } continue
  if { [port_name [source_of [$inst findITerm SCE]]] ne "scan_mode" } {
    utl::error FLW 851 "Clock gate [$inst getName] has no scan_mode on its test enable."
  }
  if { [[$inst findITerm GCLK] getNet] eq "NULL" } {
    utl::error FLW 852 "Clock gate [$inst getName] drives nothing."
  }
  $inst setDoNotTouch 1
  incr gates
}
utl::info FLW 853 "Clock gates held: $gates."
