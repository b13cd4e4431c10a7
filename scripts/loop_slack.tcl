# ----------------------------------------------------------------------------
# loop_slack.tcl  Running-best loop slack with the sign-off's timing
# ----------------------------------------------------------------------------

set step $::env(LOOP_STEP)
set loop_pattern u_sched.u_best.*

# ---------------------------------------------------------------- one corner

# The routed layout with the functional constraints, set up as the
# sign-off's timing sets it up
if { $step eq "corner" } {
  set corner $::env(LOOP_CORNER)
  set check  $::env(LOOP_CHECK)
  set side   [expr {$check eq "setup" ? "max" : "min"}]

  source [file join [file dirname [info script]] signoff_corner.tcl]
  read_signoff_corner $::env(LOOP_LIBS) $::env(LOOP_LEFS) $::env(LOOP_DEF) $::env(LOOP_SPEF) $::env(LOOP_SDC)

  # Registers of the running-best update and their data inputs
  set clock_pins {}
  set data_pins {}
  foreach pin [all_registers -clock_pins] {
    if { [string match $loop_pattern [get_full_name [$pin instance]]] } {
      lappend clock_pins $pin
    }
  }
  foreach pin [all_registers -data_pins] {
    if { [string match $loop_pattern [get_full_name [$pin instance]]] && [string match */D [get_full_name $pin]] } {
      lappend data_pins $pin
    }
  }
  set registers [llength [lsort -unique [lmap pin $clock_pins {get_full_name [$pin instance]}]]]
  if { $registers < 8 } {
    error "$registers registers match $loop_pattern"
  }

  # A register behind a clock gate takes its enable at the gate, so the
  # loop's compare and select end at the gate's GATE pin there too.
  set gates {}
  foreach pin $clock_pins {
    set pin [get_pins [get_full_name $pin]]
    while 1 {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if { [llength $driver] != 1 } break
      set instance [$driver instance]
      set cell [get_property $instance ref_name]
      if { [string match sg13g2_slgcp_* $cell] } {
        lappend gates [get_full_name $instance]
        break
      } elseif { [string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell] } {
        set pin [get_pins [get_full_name $instance]/A]
      } else {
        break
      }
    }
  }
  set gates [lsort -unique $gates]
  foreach gate $gates {
    lappend data_pins [get_pins $gate/GATE]
  }

  # Worst slack of the whole design, of the loop, and into the loop from
  # the other registers and ports. A search frees the paths of the one
  # before, so each result is read at once.
  set design [expr {[sta::worst_slack_cmd $side] * 1e9}]

  set loop_end [lindex [find_timing_paths -from $clock_pins -to $data_pins -path_delay $side] 0]
  if { $loop_end eq "" } {
    error "no $check path in the loop"
  }
  set loop [expr {[$loop_end slack] * 1e9}]

  set other_starts [all_inputs -no_clocks]
  foreach pin [all_registers -clock_pins] {
    if { [lsearch -exact $clock_pins $pin] < 0 } {
      lappend other_starts $pin
    }
  }
  set into_end [lindex [find_timing_paths -from $other_starts -to $data_pins -path_delay $side] 0]
  if { $into_end eq "" } {
    error "no $check path into the loop"
  }
  set into [expr {[$into_end slack] * 1e9}]
  set into_start [get_full_name [get_property $into_end startpoint]]

  set channel [open $::env(LOOP_OUT).part w]
  puts $channel [join [list figure $corner $check $registers [llength $gates] [format %.4f $design] [format %.4f $loop] \
    [format %.4f $into] $into_start] \t]
  close $channel
  report_checks -from $clock_pins -to $data_pins -path_delay $side -format full -fields {fanout} -digits 3 \
    >> $::env(LOOP_OUT).part
  file rename -force $::env(LOOP_OUT).part $::env(LOOP_OUT)
}

# ---------------------------------------------------------------- excerpt

# The corners' figures and worst loop paths, with the session's worst slack
# of the whole design against the sign-off's own figure, which the two must
# share within a picosecond.
if { $step eq "excerpt" } {
  package require json
  set channel [open $::env(LOOP_REPORT)]
  set figures [dict get [json::json2dict [read $channel]] figures]
  close $channel

  set run $::env(LOOP_RUN)
  set loop_sdc [expr {[info exists ::env(LOOP_SDC)] ? $::env(LOOP_SDC) : "constraints/func.sdc"}]
  set rows {}
  set paths {}
  foreach file $::env(LOOP_PARTS) {
    set channel [open $file]
    set first [gets $channel]
    set path [read $channel]
    close $channel
    set fields [split $first \t]
    if { [llength $fields] != 9 || [lindex $fields 0] ne "figure" } {
      error "$file: unparsed first line: $first"
    }
    lassign $fields - corner check registers gates design loop into start
    set key ${check}_slack_func_${corner}_ns
    if { ![dict exists $figures $key] } {
      error "no figure $key in $::env(LOOP_REPORT)"
    }
    set signoff [dict get $figures $key]
    if { abs($design - $signoff) > 0.001 } {
      error "worst $check slack at $corner is $design ns here and $signoff ns in the sign-off"
    }
    lappend rows [list $corner $check $registers $design $signoff $loop $into $start]
    # clk and ring_clk share no period, which the timer notes on every search
    set path [join [lsearch -all -inline -not -glob [split $path \n] {\[WARNING STA-1010\]*}] \n]
    lappend paths "Worst path of the loop, $check at $corner:" "" [string trim $path \n] ""
  }

  set lines [list \
    "Running-best loop slack of razorbill_acq, run $run, mode func." \
    "Generated by scripts/loop_slack.tcl (make loop-slack) from the routed layout of run $run" \
    "and the sign-off's own parasitics and timing set-up of that run; not to be edited." \
    "" \
    "The loop is the running-best update in u_sched: the registers $loop_pattern, from one" \
    "of them through the compare and select back to one of them. Timing is the sign-off's:" \
    "its parasitics of the corner, $loop_sdc, 5% derates, clock uncertainty" \
    "0.23 ns (setup) and 0.05 ns (hold), propagated clocks. The worst slack of the whole" \
    "design in the same session equals the sign-off's own figure, which shows that the" \
    "set-up is the sign-off's." \
    {*}[expr {$gates > 0 ? [list "$gates clock gates inferred by synthesis stand in front of the registers, and the" \
      "loop's paths end at their enables too."] : {}}] \
    "" \
    "Slacks are in ns: of the whole design here and in the sign-off, of the loop, and of" \
    "the paths into the loop from the other registers and the ports." \
    "" \
    [format "%-17s %-6s %-10s %-7s %-9s %-7s %-7s %s" Corner Check Registers Design Sign-off Loop Into "Worst start into the loop"]]
  foreach row $rows {
    lassign $row corner check registers design signoff loop into start
    lappend lines [format "%-17s %-6s %-10s %-7.3f %-9.3f %-7.3f %-7.3f %s" $corner $check $registers $design $signoff $loop $into $start]
  }
  lappend lines "" {*}$paths
  set channel [open $::env(LOOP_TEXT).part w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  file rename -force $::env(LOOP_TEXT).part $::env(LOOP_TEXT)
}
