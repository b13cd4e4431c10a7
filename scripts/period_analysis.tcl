# ----------------------------------------------------------------------------
# period_analysis.tcl  Failing endpoints by class at a given core period
# ----------------------------------------------------------------------------
# One corner and one mode a session, with the sign-off's parasitics and timing
# set-up of the routed layout, and the core period PERIOD_CORE.

set corner $::env(PERIOD_CORNER)
set check  $::env(PERIOD_CHECK)
set mode   $::env(PERIOD_MODE)
set side   [expr {$check eq "setup" ? "max" : "min"}]

if { $check ni {setup hold} } {
  error "PERIOD_CHECK is $check, not setup or hold"
}
foreach file [list {*}$::env(PERIOD_LIBS) {*}$::env(PERIOD_LEFS) $::env(PERIOD_DEF) $::env(PERIOD_SPEF) $::env(PERIOD_SDC)] {
  if { ![file isfile $file] || [file size $file] == 0 } {
    error "missing or empty input $file"
  }
}

# ---------------------------------------------------------------- layout and constraints

# The mode file takes the core period from core_period when it is set.
set ::core_period $::env(PERIOD_CORE)
source [file join [file dirname [info script]] signoff_corner.tcl]
read_signoff_corner $::env(PERIOD_LIBS) $::env(PERIOD_LEFS) $::env(PERIOD_DEF) $::env(PERIOD_SPEF) $::env(PERIOD_SDC)

set clk_period [get_property [get_clocks clk] period]
if { abs($clk_period - $::env(PERIOD_CORE)) > 1e-6 && $mode eq "func" } {
  error "clk period is $clk_period ns, not $::env(PERIOD_CORE) ns"
}

set lines {}
set setup_worst [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_worst  [expr {[sta::worst_slack_cmd min] * 1e9}]
lappend lines [format "design  %s  mode %s  core period %s ns  clk period %.3f ns" $corner $mode $::env(PERIOD_CORE) $clk_period]
lappend lines [format "worst   setup %.3f ns  hold %.3f ns" $setup_worst $hold_worst]

# ---------------------------------------------------------------- endpoint classes

# First match wins. Gate enables are found by cell, the rest by name.
set classes {
  capture_read   {u_capture*.read_word*}
  metric_read    {u_metric*.read_data*}
  combiner       {u_corr*.u_combiner.*}
  partial        {u_corr*.u_partial.*}
  lane_tready    {u_corr*.lane_tready*}
  scheduler      {u_sched.*}
  sum            {u_sum.*}
  sram_inputs    {u_*.u_sram.u_macro/*}
  ring           {u_ring.*}
}
set class_order [list {*}[dict keys $classes] gate_enable output_port other]

proc endpoint_class {pin} {
  set name [get_full_name $pin]
  if { [$pin is_top_level_port] } {
    return output_port
  }
  set instance [$pin instance]
  if { [string match sg13g2_slgcp_* [get_property $instance ref_name]] && [get_property $pin lib_pin_name] eq "GATE" } {
    return gate_enable
  }
  foreach {class pattern} $::classes {
    if { [string match $pattern $name] } {
      return $class
    }
  }
  return other
}

set endpoints 0
set failing 0
foreach class $class_order {
  dict set count $class 0
  dict set total $class 0
  dict set tns $class 0.0
  dict set worst $class 1e30
  dict set worst_pin $class ""
}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_$side]
  if { $slack eq "" || $slack eq "INF" || abs($slack) > 1e6 } {
    continue
  }
  incr endpoints
  set class [endpoint_class $pin]
  dict incr total $class
  if { $slack < [dict get $worst $class] } {
    dict set worst $class $slack
    dict set worst_pin $class $pin
  }
  if { $slack < 0 } {
    incr failing
    dict incr count $class
    dict set tns $class [expr {[dict get $tns $class] + $slack}]
  }
}
if { $endpoints < 1000 } {
  error "$endpoints constrained endpoints; the design is not the one expected"
}

lappend lines "" [format "%s endpoints by class, %d constrained, %d failing (slack in ns)" $check $endpoints $failing] \
  [format "%-13s %9s %8s %9s %9s  %s" Class Endpoints Failing Worst TNS "Worst endpoint"]
set failing_tns 0.0
foreach class $class_order {
  if { [dict get $total $class] == 0 } {
    lappend lines [format "%-13s %9d %8s %9s %9s" $class 0 - - -]
    continue
  }
  set failing_tns [expr {$failing_tns + [dict get $tns $class]}]
  lappend lines [format "%-13s %9d %8d %9.3f %9.3f  %s" $class [dict get $total $class] [dict get $count $class] \
    [dict get $worst $class] [dict get $tns $class] [get_full_name [dict get $worst_pin $class]]]
}
lappend lines [format "%-13s %9d %8d %9.3f %9.3f" total $endpoints $failing \
  [expr {$side eq "max" ? $setup_worst : $hold_worst}] $failing_tns]

# ---------------------------------------------------------------- clock arrivals

# Earliest and latest rising clk edge at the flip-flops and at the SRAM clock
# pins, early and late, as the derates give them.
if { $mode eq "func" } {
  set flops {}
  foreach pin [get_pins -quiet -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock==1"] {
    if { ![string match RM_* [get_property [$pin instance] ref_name]] } {
      lappend flops $pin
    }
  }
  set srams [get_pins -quiet */A_CLK]
  set sram_count [expr {[info exists ::env(PERIOD_SRAMS)] ? $::env(PERIOD_SRAMS) : 8}]
  if { [llength $flops] < 1000 || [llength $srams] != $sram_count } {
    error "[llength $flops] flip-flop clock pins and [llength $srams] SRAM clock pins on clk"
  }
  lappend lines "" "clk arrival in ns (rising edge; min is the early arrival, max the late one)" \
    [format "%-12s %6s %10s %10s %10s %10s  %s" Sinks Count "Min early" "Min late" "Max early" "Max late" "Earliest and latest pin"]
  foreach {label pins} [list flip-flops $flops srams $srams] {
    set early {}
    set late {}
    foreach pin $pins {
      lappend early [list [get_property $pin arrival_min_rise] [get_full_name $pin]]
      lappend late  [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
    set early [lsort -real -index 0 $early]
    set late  [lsort -real -index 0 $late]
    lappend lines [format "%-12s %6d %10.3f %10.3f %10.3f %10.3f  %s" $label [llength $pins] \
      [lindex $early 0 0] [lindex $late 0 0] [lindex $early end 0] [lindex $late end 0] "[lindex $early 0 1], [lindex $late end 1]"]
  }

  # The register that the port budgets count from
  set reference [at_mean_arrival clk]
  set at [lsearch $reference -reference_pin]
  if { $at < 0 } {
    error "at_mean_arrival gave no reference pin: $reference"
  }
  set reference_pin [lindex $reference $at+1]
  lappend lines [format "port delays count from %s, clk arrival early %.3f ns, late %.3f ns" [get_full_name $reference_pin] \
    [get_property $reference_pin arrival_min_rise] [get_property $reference_pin arrival_max_rise]]
}

# ---------------------------------------------------------------- ports, crossings and gates

# A search frees the paths of the one before, so each result is read at once.
proc worst_path {side args} {
  set path [lindex [find_timing_paths {*}$args -path_delay $side] 0]
  if { $path eq "" } {
    return [list none - -]
  }
  list [format %.3f [expr {[$path slack] * 1e9}]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

set groups [list \
  "lane inputs"       [list -from [get_ports {lane*_tdata[*] lane*_tvalid}]] \
  "lane_tready out"   [list -to [get_ports lane*_tready]] \
  "beam_cmd_ready in" [list -from [get_ports beam_cmd_ready]] \
  "beam command out"  [list -to [get_ports {beam_cmd_data[*] beam_cmd_valid}]] \
  "status out"        [list -to [get_ports stat_*]] \
  "scan inputs"       [list -from [get_ports {scan_en scan_mode scan_in[*]}]] \
  "scan outputs"      [list -to [get_ports {scan_out[*]}]] \
  "ring inputs"       [list -from [get_ports ring_in_*]] \
  "ring outputs"      [list -to [get_ports ring_out_*]] \
  "clk to ring_clk"   [list -from [get_clocks clk] -to [get_clocks ring_clk]] \
  "ring_clk to clk"   [list -from [get_clocks ring_clk] -to [get_clocks clk]] \
  "reset ports"       [list -from [get_ports {rst_n ring_rst_n}]] \
  "gate enables"      [list -to [get_pins -of_objects [get_cells -filter "ref_name=~sg13g2_slgcp_*"] -filter "lib_pin_name==GATE"]] \
  "SRAM to read_word" [list -from [get_cells {u_capture*.u_sram.u_macro}] -to [get_cells {u_capture*.read_word*}]] \
  "SRAM to replay"    [list -from [get_cells {u_capture*.u_sram.u_macro}] -to [get_cells {u_capture*.replay_sample*}]] \
  "SRAM to read_data" [list -from [get_cells {u_metric*.u_sram.u_macro}] -to [get_cells {u_metric*.read_data*}]] \
]
lappend lines "" "worst $check slack of port, crossing and gate paths (ns)" [format "%-18s %8s  %s" Paths Slack "Start -> end"]
# The reads into read_word and read_data exist in every layout of the block.
# The replay register is reached from the macro only with the two-cycle read
# of release 3.0, whose read_capture registers pick the macro's word; with a
# one-cycle read it loads from read_word. A search that finds no path where
# one must be has gone wrong.
# In release 6.0 the replay registers load from the word registers, which
# load from read_word, so its settings say that no path is to be found.
set two_cycle_read [expr {[llength [get_cells -quiet {u_capture*.read_capture*}]] > 0}]
set replay_from_words [expr {[info exists ::env(PERIOD_REPLAY_FROM_WORDS)] && $::env(PERIOD_REPLAY_FROM_WORDS)}]
foreach {label arguments} $groups {
  lassign [worst_path $side {*}$arguments] slack start end
  if { $slack eq "none" && [string match "SRAM to *" $label] } {
    if { $label eq "SRAM to replay" && $replay_from_words } {
      set start "(the replay registers load from the word registers, behind read_word)"
    } elseif { $label ne "SRAM to replay" || $two_cycle_read } {
      error "no path found for $label"
    } else {
      set start "(one-cycle read: the replay register loads from read_word)"
    }
    set end "-"
  } elseif { $label eq "SRAM to replay" && $replay_from_words } {
    error "a path from the SRAM to the replay registers, which release 6.0 does not have"
  }
  lappend lines [format "%-18s %8s  %s -> %s" $label $slack $start $end]
}
foreach type [list clock_gating_${check}] {
  lappend lines "" "report_check_types -$type:"
  report_check_types -$type -digits 3 > $::env(PERIOD_OUT).path
  set channel [open $::env(PERIOD_OUT).path]
  set text [string trim [read $channel]]
  close $channel
  file delete $::env(PERIOD_OUT).path
  lappend lines [expr {$text eq "" ? "  (no inferred clock gating check)" : $text}]
}

# ---------------------------------------------------------------- worst path of each class

set report [open $::env(PERIOD_OUT).part w]
puts $report [join $lines \n]
foreach class $class_order {
  set pin [dict get $worst_pin $class]
  if { $pin eq "" } {
    continue
  }
  report_checks -to $pin -path_delay $side -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 \
    > $::env(PERIOD_OUT).path
  set channel [open $::env(PERIOD_OUT).path]
  set text [read $channel]
  close $channel
  file delete $::env(PERIOD_OUT).path
  # clk and ring_clk share no period, which the timer notes on every search
  set text [join [lsearch -all -inline -not -glob [split $text \n] {\[WARNING STA-1010\]*}] \n]
  if { [string trim $text] eq "" } {
    error "empty path report for $class at [get_full_name $pin]"
  }
  puts $report "\nWorst $check path of class $class:\n[string trim $text \n]"
}
close $report
if { [file size $::env(PERIOD_OUT).part] < 1000 } {
  error "report $::env(PERIOD_OUT).part is short"
}
file rename -force $::env(PERIOD_OUT).part $::env(PERIOD_OUT)
puts [join $lines \n]
