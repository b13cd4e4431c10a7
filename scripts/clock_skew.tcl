# ----------------------------------------------------------------------------
# clock_skew.tcl  clk skew over flip-flops and SRAM clock pins
# ----------------------------------------------------------------------------
# One corner a session, so that no other corner's delays mix in.

set corner $::env(SKEW_CORNER)
set limit  $::env(SKEW_LIMIT)

foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SKEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
source $::env(SKEW_RC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- parasitics

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  extract_parasitics -for_timing -ext_model_file $::env(SKEW_RULES)
} else {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- sinks

# Every flip-flop clocked by clk, and every SRAM clock pin that is used.
# Clock gates are no sinks: their registers are counted behind them. An
# SRAM's A_BIST_CLK counts unless a tie cell drives it (the releases without
# a self-test tie it low); a used one that no clock reaches fails below.
set sinks [dict create]
foreach pin [get_pins -quiet -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock==1"] {
  dict set sinks [get_full_name $pin] $pin
}

proc tied {iterm} {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return 1
  }
  foreach driver [$net getITerms] {
    if { [$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

set srams 0
set bist_clocks 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst findITerm A_CLK] ne "NULL" } {
    dict set sinks "[$inst getName]/A_CLK" [get_pins "[$inst getName]/A_CLK"]
    incr srams
    set bist_clock [$inst findITerm A_BIST_CLK]
    if { $bist_clock ne "NULL" && ![tied $bist_clock] } {
      dict set sinks "[$inst getName]/A_BIST_CLK" [get_pins "[$inst getName]/A_BIST_CLK"]
      incr bist_clocks
    }
  }
}
if { [dict size $sinks] < 100 || $srams == 0 } {
  utl::error FLW 951 "$corner: [dict size $sinks] clock pins found, $srams of SRAMs; the design is not the one expected."
}

# ---------------------------------------------------------------- latency

# Late arrival of the rising clock edge at each pin, with the SDC's derates.
# A pin that the clock does not reach, or reaches without a tree, fails.
set latest   -1e9
set earliest 1e9
foreach pin [dict values $sinks] {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" || $arrival eq "INF" || $arrival <= 0.0 } {
    utl::error FLW 952 "$corner: no clock arrival at [get_full_name $pin]."
  }
  if { $arrival > $latest } {
    set latest  $arrival
    set late_pin [get_full_name $pin]
  }
  if { $arrival < $earliest } {
    set earliest  $arrival
    set early_pin [get_full_name $pin]
  }
}
set skew [expr {$latest - $earliest}]

set line [format "%-16s sinks %5d  srams %d  latency %.3f .. %.3f ns  skew %.3f ns  limit %.3f ns  %s" \
  $corner [dict size $sinks] $srams $earliest $latest $skew $limit [expr {$skew <= $limit ? "PASS" : "FAIL"}]]
if { $bist_clocks > 0 } {
  append line "  A_BIST_CLK pins $bist_clocks"
}
set report [open $::env(SKEW_OUT) w]
puts $report $line
puts $report "  earliest $early_pin"
puts $report "  latest   $late_pin"
close $report
puts $line

if { $skew > $limit } {
  utl::error FLW 953 "$corner: clk skew [format %.3f $skew] ns is over the limit of $limit ns."
}
