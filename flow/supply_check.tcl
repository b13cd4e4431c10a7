# ----------------------------------------------------------------------------
# supply_check.tcl  Every supply pin on its supply net
# ----------------------------------------------------------------------------

set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } continue
    set net [$iterm getNet]
    set expected [expr {[[$iterm getMTerm] getSigType] eq "POWER" ? "VDD" : "VSS"}]
    if { $net eq "NULL" || [$net getName] ne $expected } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
utl::info FLW 881 "Supply pins off their net: [llength $unconnected]."
if { [llength $unconnected] } {
  puts [join [lrange $unconnected 0 19] \n]
  utl::error FLW 882 "[llength $unconnected] supply pins are not on their supply net."
}
