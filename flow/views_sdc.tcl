# ----------------------------------------------------------------------------
# views_sdc.tcl  Hand-off constraints of one mode and corner
# ----------------------------------------------------------------------------

set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
# A speed grade with mode files of its own names their suffix (func_v3.sdc)
set suffix [expr {[info exists ::env(VIEWS_MODE_SUFFIX)] ? $::env(VIEWS_MODE_SUFFIX) : ""}]
set source constraints/$mode$suffix.sdc

# The port delays of the block's constraints count from the mean clock
# arrival through a procedure of the sign-off installation. The hand-off
# file gets fixed numbers in its place, and this file is not read there.
set arrival_helper /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clock arrivals

# The mode is timed on the routed layout with this corner's cells and
# parasitics, in the order of the sign-off's timing: parasitics, constraints,
# then the parasitics again, since the constraints ask for arrivals.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
source $source
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# The sign-off's port budgets count from the flip-flop nearest the mean
# arrival, with its late arrival where that is pessimistic and its early one
# elsewhere. The hand-off numbers take the same two arrivals.
set arrivals [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  set words [at_mean_arrival $name]
  set reference [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
  if { $reference eq "" || ![string is double -strict $mean] || $mean <= 0.0 } {
    utl::error FLW 991 "$mode $corner: no mean arrival of $name."
  }
  dict set arrivals $name mean  $mean
  dict set arrivals $name pin   [get_full_name $reference]
  dict set arrivals $name early [get_property $reference arrival_min_rise]
  dict set arrivals $name late  [get_property $reference arrival_max_rise]
}

# ---------------------------------------------------------------- constraints as text

# The mode's files are read again in an interpreter of their own, in which
# each constraint command writes itself out with its arguments resolved, and
# the comments above it, reasons included, are carried along. A command that
# is not known there stops the step.
set writer [interp create]
$writer eval [list set arrivals $arrivals]
$writer eval [list set arrival_helper $arrival_helper]
$writer eval {
  set body {}
  set files {}
  set last_line {}

  proc file_lines {file} {
    global files
    if { ![dict exists $files $file] } {
      set channel [open $file]
      dict set files $file [split [read $channel] \n]
      close $channel
    }
    return [dict get $files $file]
  }

  # File and line of the constraint being read
  proc caller_line {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if { [dict get $frame type] eq "source" } {
        return [list [dict get $frame file] [dict get $frame line]]
      }
    }
    error "a constraint command outside a file"
  }

  # The section title and the comment block above the calling line
  proc comments {} {
    global last_line
    lassign [caller_line] file line
    set lines [file_lines $file]
    set first [expr {[dict exists $last_line $file] ? [dict get $last_line $file] : 0}]
    dict set last_line $file $line

    set title {}
    for {set index $first} {$index < $line - 1} {incr index} {
      if { [regexp {^# -{8,} \S} [lindex $lines $index]] } {
        set title [lindex $lines $index]
      }
    }
    set block {}
    for {set index [expr {$line - 2}]} {$index >= $first && [string match #* [lindex $lines $index]]} {incr index -1} {
      if { [regexp {^# -{8,}} [lindex $lines $index]] } break
      set block [linsert $block 0 [lindex $lines $index]]
    }
    set text {}
    if { $title ne "" } {
      lappend text "" $title
    }
    if { [llength $block] } {
      lappend text "" {*}$block
    } elseif { $title ne "" } {
      lappend text ""
    }
    return $text
  }

  proc word {argument} {
    if { [regexp {^\[.*\]$} $argument] } {
      return $argument
    }
    return [list $argument]
  }

  # An exception must have its reason in the comment above the group of
  # lines that it stands in, or the step stops.
  proc reason_above {} {
    lassign [caller_line] file line
    set lines [file_lines $file]
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
      set text [lindex $lines $index]
      if { [string trim $text] eq "" || [regexp {^# -{8,}} $text] } {
        return 0
      }
      if { [string match #* $text] } {
        return 1
      }
    }
    return 0
  }

  proc emit {command arguments} {
    global body
    set exceptions {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
                    set_clock_groups set_disable_timing}
    if { $command in $exceptions && ![reason_above] } {
      error "[join [caller_line] :]: $command without a reason above it"
    }
    lappend body {*}[comments] [join [concat $command [lmap argument $arguments {word $argument}]] " "]
  }

  # Objects stay as the patterns that name them
  proc object_text {getter args} {
    return "\[[join [concat $getter [lmap argument $args {list $argument}]] " "]\]"
  }
  foreach getter {get_ports get_pins get_clocks get_cells get_nets all_inputs all_outputs all_clocks all_registers} {
    interp alias {} $getter {} object_text $getter
  }

  foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_timing_derate
                   set_driving_cell set_load set_case_analysis set_false_path set_max_delay set_min_delay
                   set_multicycle_path set_clock_groups set_disable_timing set_max_transition set_max_fanout
                   set_max_capacitance set_input_transition} {
    proc $command {args} "emit $command \$args"
  }

  # The words that the helper would give, with a mark that the delay counts
  # from the mean arrival
  proc at_mean_arrival {clock} {
    return [list -clock $clock -mean_arrival $clock]
  }
  proc mean_clock_arrival {clock args} {
    error "mean_clock_arrival in the constraints is not resolved by the hand-off writer"
  }

  # A delay with the mark counts from the clock's edge at the port instead:
  # an input's gets the reference's late arrival added for -max and its
  # early one for -min, and an output's gets the early one taken off for -max
  # and the late one for -min. A delay without -max or -min is written twice.
  proc port_delay {command direction arguments} {
    global arrivals
    set kept {}
    set clock {}
    set delay_at -1
    set sides {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set argument [lindex $arguments $index]
      if { $argument eq "-mean_arrival" } {
        set clock [lindex $arguments [incr index]]
        continue
      }
      if { $argument in {-clock -reference_pin} } {
        lappend kept $argument [lindex $arguments [incr index]]
        continue
      }
      if { $argument in {-max -min} } {
        lappend sides $argument
        continue
      }
      if { $delay_at < 0 && [string is double -strict $argument] } {
        set delay_at [llength $kept]
      }
      lappend kept $argument
    }
    if { $clock eq "" } {
      emit $command [concat $sides $kept]
      return
    }
    if { $delay_at < 0 } {
      error "$command without a delay: $arguments"
    }
    if { ![llength $sides] } {
      set sides {-max -min}
    }
    foreach side $sides {
      set late [expr {($direction eq "input") == ($side eq "-max")}]
      set arrival [dict get $arrivals $clock [expr {$late ? "late" : "early"}]]
      set delay [expr {[lindex $kept $delay_at] + ($direction eq "input" ? $arrival : -$arrival)}]
      set line $kept
      lset line $delay_at [format %.3f $delay]
      emit $command [linsert $line 2 $side]
    }
  }
  proc set_input_delay {args} {
    port_delay set_input_delay input $args
  }
  proc set_output_delay {args} {
    port_delay set_output_delay output $args
  }

  rename source original_source
  proc source {file} {
    global arrival_helper
    if { [file normalize $file] eq [file normalize $arrival_helper] } {
      return
    }
    uplevel 1 [list original_source $file]
  }
}
$writer eval [list source $source]
set body [$writer eval {set body}]
interp delete $writer

# ---------------------------------------------------------------- file

set name [file tail $::env(VIEWS_HANDOFF_SDC)]
set rule "# [string repeat - 76]"
set header [list \
  $rule \
  "# $name  Mode $mode at $corner" \
  $rule \
  "# Generated by flow/views_sdc.tcl (make views) from $source" \
  "# and the routed layout of [file dirname [file dirname $::env(VIEWS_DB)]]. Not to be edited." \
  "#" \
  "# Port delays are fixed for this corner. The block's budgets count from" \
  "# the arrival of its clock at the flip-flop nearest the clock's mean" \
  "# arrival, with the 5% derates and this corner's cells and parasitics" \
  "# (razorbill_acq_$corner.spef). Each delay here is the budget plus" \
  "# (inputs) or minus (outputs) that flip-flop's arrival: the late one for" \
  "# input -max and output -min, the early one for input -min and output" \
  "# -max. The arrivals, in ns, are:" \
  "#" \
  [format "#   %-10s %-7s %-7s %-7s %s" clock mean early late flip-flop]]
dict for {clock values} $arrivals {
  lappend header [format "#   %-10s %-7.3f %-7.3f %-7.3f %s" $clock \
    [dict get $values mean] [dict get $values early] [dict get $values late] [dict get $values pin]]
}
lappend header \
  "#" \
  "# An output gets no credit for the clock path that its own flip-flop shares" \
  "# with that one, so output slack here is slightly pessimistic. The clocks" \
  "# are propagated through the block's own tree, which the numbers assume." \
  "# They hold for the block's netlist and parasitics of this corner only."

set trailer [list \
  "" \
  "# ---------------------------------------------------------------- clock tree" \
  "" \
  "# The block's tree is built, and the port delays count on it." \
  "set_propagated_clock \[all_clocks\]"]

set channel [open $::env(VIEWS_HANDOFF_SDC).part w]
puts $channel [join [concat $header $body $trailer] \n]
close $channel
file rename -force $::env(VIEWS_HANDOFF_SDC).part $::env(VIEWS_HANDOFF_SDC)
