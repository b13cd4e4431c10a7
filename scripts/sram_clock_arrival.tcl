# ----------------------------------------------------------------------------
# sram_clock_arrival.tcl  SRAM clock pins against their launch registers
# ----------------------------------------------------------------------------
# One corner a session, as for the skew check.

foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_db $::env(SRAM_DB)
set ::clock_tree_built 1
read_sdc $::env(SRAM_SDC)
source $::env(SRAM_RC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(SRAM_RULES)

set block [ord::get_db_block]
source $::env(FLOW_DIR)/netlist.tcl

# Back through buffers and delay cells to the launching register
proc launch_register {iterm} {
  while 1 {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    set driver [net_driver $net]
    if { $driver eq "" || [string match *dbBTerm* $driver] } {
      return ""
    }
    set inst [$driver getInst]
    if { ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] } {
      break
    }
    set iterm [$inst findITerm A]
  }
  if { [$inst findITerm CLK] eq "NULL" } {
    return ""
  }
  return $inst
}

set report [open $::env(SRAM_OUT) w]
puts $report [format "%-28s %8s %9s %8s %8s %8s %10s" SRAM "A_CLK" registers earliest mean latest "mean-A_CLK"]
set failed 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [$inst findITerm A_CLK] eq "NULL" } continue
  set name    [$inst getName]
  set sram    [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set seen    [dict create]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || ![regexp {^A_(DIN|ADDR|MEN|WEN|REN|BM)} [[$iterm getMTerm] getName]] } continue
    set register [launch_register $iterm]
    if { $register ne "" } {
      dict set seen [$register getName] 1
    }
  }
  set arrivals {}
  foreach register [dict keys $seen] {
    lappend arrivals [get_property [get_pins $register/CLK] arrival_max_rise]
  }
  if { [llength $arrivals] == 0 || $sram eq "" } {
    puts $report "$name: no launch register or no clock arrival"
    incr failed
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "%-28s %8.3f %9d %8.3f %8.3f %8.3f %10.3f" $name $sram [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] [expr {$mean - $sram}]]
}
close $report
if { $failed } {
  utl::error FLW 982 "$failed SRAMs without launch registers or clock arrival."
}
