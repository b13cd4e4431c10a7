# ----------------------------------------------------------------------------
# new_paths.tcl  Slack of the paths that ECO 2 made
# ----------------------------------------------------------------------------

set step $::env(NEW_PATHS_STEP)

# ---------------------------------------------------------------- one corner and mode

if { $step eq "corner" } {
  source [file join [file dirname [info script]] signoff_corner.tcl]
  read_signoff_corner $::env(NEW_PATHS_LIBS) $::env(NEW_PATHS_LEFS) $::env(NEW_PATHS_DEF) \
    $::env(NEW_PATHS_SPEF) $::env(NEW_PATHS_SDC)

  # Used cells in the stage's mapping and in the spare check
  set channel [open $::env(NEW_PATHS_CHANGES)]
  set mapped {}
  set stage_ends {}
  foreach line [split [read $channel] \n] {
    if { [string match "map |*" $line] } {
      set fields [lmap field [split $line |] {string trim $field}]
      if { [llength $fields] < 8 || ![regexp {^spare_\S+$} [lindex $fields 2]] } {
        error "$::env(NEW_PATHS_CHANGES): unparsed line: $line"
      }
      lappend mapped [lindex $fields 2]
    } elseif { [regexp {^new path hold fast (\S+) +-?[0-9.]+ ns$} $line - pin] } {
      lappend stage_ends $pin
    }
  }
  close $channel
  set mapped [lsort -unique $mapped]
  if { [llength $mapped] == 0 || [llength $stage_ends] == 0 } {
    error "$::env(NEW_PATHS_CHANGES): [llength $mapped] mapped cells and [llength $stage_ends] changed endpoints"
  }

  set channel [open $::env(NEW_PATHS_SPARES)]
  set section 0
  set listed {}
  set by_kind -1
  foreach line [split [read $channel] \n] {
    if { $line eq "Used spare cells, out of the pool" } {
      set section 1
    } elseif { $section && [regexp {^used by kind: (.*)$} $line - counts] } {
      set by_kind 0
      foreach pair [split $counts ,] {
        if { ![regexp {^ *\S+ (\d+)$} $pair - count] } {
          error "$::env(NEW_PATHS_SPARES): unparsed line: $line"
        }
        incr by_kind $count
      }
      set section 0
    } elseif { $section && [regexp {^i\d+ +\S+ +(spare_\S+) } $line - cell] } {
      lappend listed $cell
    } elseif { $section && ![regexp {^island +kind +cell +pins$} $line] } {
      error "$::env(NEW_PATHS_SPARES): unparsed line: $line"
    }
  }
  close $channel
  if { [llength $listed] != $by_kind } {
    error "$::env(NEW_PATHS_SPARES): [llength $listed] used cells listed, $by_kind counted by kind"
  }
  if { [lsort -unique $listed] ne $mapped } {
    error "the spare check lists [llength $listed] used cells and the stage maps [llength $mapped]"
  }

  # Used cells in the layout: spare cells whose outputs drive a load. The
  # islands' tie cells drive the unused inputs and have no inputs themselves.
  set used {}
  foreach pattern $::env(NEW_PATHS_CELLS) {
    foreach cell [get_cells -quiet $pattern] {
      if { [llength [get_pins -quiet -of_objects $cell -filter "direction == input"]] == 0 } {
        continue
      }
      foreach pin [get_pins -of_objects $cell] {
        if { [get_property $pin direction] ne "output" } {
          continue
        }
        set net [$pin net]
        if { $net eq "NULL" } {
          continue
        }
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if { $loads > 0 } {
          lappend used [get_full_name $cell]
          break
        }
      }
    }
  }
  set used [lsort -unique $used]
  if { $used ne $mapped } {
    set missing [lmap cell $mapped {if { $cell in $used } continue; set cell}]
    set extra [lmap cell $used {if { $cell in $mapped } continue; set cell}]
    error "[llength $used] used cells match $::env(NEW_PATHS_CELLS), the stage maps [llength $mapped]\
      (not found: [join $missing {, }]; not mapped: [join $extra {, }])"
  }

  # Output pins of the used cells, their clock pins, and the endpoints:
  # the used cells' data and asynchronous pins and the rewired pins
  set output_pins {}
  foreach cell $used {
    foreach pin [get_pins -of_objects [get_cells $cell]] {
      if { [get_property $pin direction] eq "output" } {
        lappend output_pins $pin
      }
    }
  }
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    if { [get_full_name [$pin instance]] in $used } {
      lappend clock_pins $pin
    }
  }

  set end_pins {}
  set rewired [dict create]
  foreach name $::env(NEW_PATHS_ENDS) {
    dict set rewired $name 0
  }
  set seen {}
  foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
    if { [dict exists $seen [get_full_name $pin]] } {
      continue
    }
    dict set seen [get_full_name $pin] 1
    set register [get_full_name [$pin instance]]
    set port [lindex [split [get_full_name $pin] /] end]
    set name [lindex [split $register $] 0]
    regsub {\[\d+\]$} $name {} base
    set ends [expr {$register in $used}]
    foreach key [list $name/$port $base/$port] {
      if { [dict exists $rewired $key] } {
        dict incr rewired $key
        set ends 1
        break
      }
    }
    if { $ends } {
      lappend end_pins $pin
    }
  }
  dict for {name count} $rewired {
    if { $count == 0 } {
      error "no register pin matches $name"
    }
  }
  set end_names [lmap pin $end_pins {get_full_name $pin}]
  foreach pin $stage_ends {
    if { $pin ni $end_names } {
      error "the stage's changed endpoint $pin is not among the [llength $end_pins] endpoints"
    }
  }

  # Worst of the searches through the used cells, from their clock pins and
  # into the endpoints. A search frees the paths of the one before, so each
  # result is read at once.
  proc worst_path {side args} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side {*}$args] {
      set slack [expr {[$end slack] * 1e9}]
      if { $worst eq {} || $slack < [lindex $worst 0] } {
        set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }
    return $worst
  }

  set lines {}
  foreach check {setup hold} side {max min} {
    set design [expr {[sta::worst_slack_cmd $side] * 1e9}]
    set found [list [worst_path $side -through $output_pins] [worst_path $side -to $end_pins]]
    if { [llength $clock_pins] } {
      lappend found [worst_path $side -from $clock_pins]
    }
    set worst {}
    foreach path $found {
      if { $path ne {} && ($worst eq {} || [lindex $path 0] < [lindex $worst 0]) } {
        set worst $path
      }
    }
    if { $worst eq {} } {
      error "no $check path through or into the [llength $used] used cells"
    }
    lassign $worst slack start end
    lappend lines [join [list figure $::env(NEW_PATHS_MODE) $::env(NEW_PATHS_CORNER) $check [llength $used] \
      [llength $end_pins] [format %.4f $design] [format %.4f $slack] $start $end] \t]
  }

  set channel [open $::env(NEW_PATHS_OUT).part w]
  puts $channel [join $lines \n]
  close $channel
  file rename -force $::env(NEW_PATHS_OUT).part $::env(NEW_PATHS_OUT)
}

# ---------------------------------------------------------------- table

# The sessions' figures, with each session's worst slack of the whole
# design against the sign-off's own figure, which the two must share within
# a picosecond.
if { $step eq "table" } {
  package require json
  set channel [open $::env(NEW_PATHS_REPORT)]
  set figures [dict get [json::json2dict [read $channel]] figures]
  close $channel

  set rows {}
  foreach file $::env(NEW_PATHS_PARTS) {
    set channel [open $file]
    set content [string trim [read $channel] \n]
    close $channel
    set lines [split $content \n]
    if { [llength $lines] != 2 } {
      error "$file: [llength $lines] lines where setup and hold were expected"
    }
    foreach line $lines {
      set fields [split $line \t]
      if { [llength $fields] != 10 || [lindex $fields 0] ne "figure" } {
        error "$file: unparsed line: $line"
      }
      lassign $fields - mode corner check cells ends design slack start end
      set key ${check}_slack_${mode}_${corner}_ns
      if { ![dict exists $figures $key] } {
        error "no figure $key in $::env(NEW_PATHS_REPORT)"
      }
      set signoff [dict get $figures $key]
      if { abs($design - $signoff) > 0.001 } {
        error "worst $check slack in $mode at $corner is $design ns here and $signoff ns in the sign-off"
      }
      if { [info exists counts] && $counts ne [list $cells $ends] } {
        error "$file: $cells used cells and $ends endpoints, other sessions [join $counts { and }]"
      }
      set counts [list $cells $ends]
      lappend rows [list $corner $mode $check $design $signoff $slack $start $end]
    }
  }

  set width [tcl::mathfunc::max {*}[lmap row $rows {string length [lindex $row 6]}]]
  set lines [list \
    "New paths of ECO 2 in razorbill_acq, run $::env(NEW_PATHS_RUN)." \
    "Generated by scripts/new_paths.tcl (make eco2-new-paths) from the routed layout of run $::env(NEW_PATHS_RUN)" \
    "and the sign-off's own parasitics and timing set-up of that run; not to be edited." \
    "" \
    "The new paths run through an output pin of one of the $cells spare cells in use," \
    "or end at one of their inputs, at the D input of status_refused, ring_out_data\[0\]" \
    "and the settings registers, or at the SCD input of command_payload\[63\]: $ends" \
    "endpoints in all. Timing is the sign-off's, with its parasitics of the corner and" \
    "the mode's constraints. The worst slack of the whole design in the same session" \
    "equals the sign-off's own figure." \
    "" \
    "Slacks are in ns: of the whole design here and in the sign-off, and of the new paths." \
    "" \
    [format "%-16s %-5s %-5s %-7s %-8s %-7s %-*s %s" Corner Mode Check Design Sign-off New $width Start End]]
  foreach row $rows {
    lassign $row corner mode check design signoff slack start end
    lappend lines [format "%-16s %-5s %-5s %-7.3f %-8.3f %-7.3f %-*s %s" $corner $mode $check $design $signoff $slack $width $start $end]
  }
  set channel [open $::env(NEW_PATHS_TEXT).part w]
  puts $channel [join $lines \n]
  close $channel
  file rename -force $::env(NEW_PATHS_TEXT).part $::env(NEW_PATHS_TEXT)
}
