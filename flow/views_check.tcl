# ----------------------------------------------------------------------------
# views_check.tcl  Read-back checks of the hand-off views
# ----------------------------------------------------------------------------

set views   $::env(VIEWS_DIR)
set netlist $views/razorbill_acq.v
set failed  0

proc report_check {name passed text} {
  global failed
  if { $passed } {
    puts [format "PASS  %-38s %s" $name $text]
  } else {
    puts [format "FAIL  %-38s %s" $name $text]
    incr failed
  }
}

# Port declarations of the netlist as {direction range name}
set declarations {}
set channel [open $netlist]
while { [gets $channel line] >= 0 } {
  if { [regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name] } {
    lappend declarations [list $direction $range $name]
  } elseif { [regexp {^\s*(wire|sg13g2_|RM_)} $line] } {
    break
  }
}
close $channel

# Port bits
set port_names {}
foreach declaration $declarations {
  lassign $declaration direction range name
  if { [regexp {\[(\d+):(\d+)\]} $range -> high low] } {
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend port_names "$name\[$bit\]"
    }
  } else {
    lappend port_names $name
  }
}
set port_names [lsort $port_names]
if { ![llength $port_names] } {
  report_check netlist 0 "no port declarations in $netlist"
  exit 1
}

# ---------------------------------------------------------------- abstract

if { $::env(VIEWS_CHECK) eq "abstract" } {
  read_lef $::env(VIEWS_TECH_LEF)
  read_lef $views/razorbill_acq.lef
  set master [[ord::get_db] findMaster razorbill_acq]
  if { $master eq "NULL" } {
    report_check lef/read 0 "no macro razorbill_acq"
    exit 1
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

  # Size against the die of the routed layout
  set channel [open $::env(VIEWS_DEF)]
  while { [gets $channel line] >= 0 } {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    if { [regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1] } break
  }
  close $channel
  set width  [$master getWidth]
  set height [$master getHeight]
  set die    [list [expr {($x1 - $x0) / double($def_units)}] [expr {($y1 - $y0) / double($def_units)}]]
  set size   [list [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
  report_check lef/size [expr {[$master getType] eq "BLOCK" && $size eq $die}] \
    "[$master getType] [join $size { x }] um, die [join $die { x }] um"

  # Signal pins: the netlist's ports, within Metal1 to Metal5
  set signal_pins {}
  set signal_layers {}
  set supply_layers {}
  set supply_shapes 0
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if { $type in {POWER GROUND} } {
          dict incr supply_layers $layer
          incr supply_shapes
        } else {
          dict incr signal_layers $layer
        }
      }
    }
    if { $type ni {POWER GROUND} } {
      lappend signal_pins [$mterm getName]
    }
  }
  report_check lef/signal_pins [expr {[lsort $signal_pins] eq $port_names}] \
    "[llength $signal_pins] pins on [lsort [dict keys $signal_layers]]"
  report_check lef/signal_layers [expr {[llength [lsearch -all -inline -not -regexp [dict keys $signal_layers] {^Metal[1-5]$}]] == 0}] \
    "signal pins stay on Metal1 to Metal5"

  # Supply pins: the TopMetal1 straps of VDD and VSS
  set vdd [$master findMTerm VDD]
  set vss [$master findMTerm VSS]
  set supplies_found [expr {$vdd ne "NULL" && $vss ne "NULL" && [$vdd getSigType] eq "POWER" && [$vss getSigType] eq "GROUND"}]
  report_check lef/supply_pins [expr {$supplies_found && [dict keys $supply_layers] eq "TopMetal1"}] \
    "VDD and VSS, $supply_shapes shapes on [dict keys $supply_layers]"

  # Obstructions: the whole die on Metal1 to Metal5, nothing above
  set covered {}
  set above {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if { [regexp {^Metal[1-5]$} $layer] } {
      if { [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height } {
        lappend covered $layer
      }
    } else {
      lappend above $layer
    }
  }
  report_check lef/obstructions [expr {[lsort -unique $covered] eq {Metal1 Metal2 Metal3 Metal4 Metal5} && ![llength $above]}] \
    "whole die on [lsort -unique $covered]; above Metal5: [expr {[llength $above] ? [lsort -unique $above] : {none}}]"
  report_check lef/topmetal2 [expr {![dict exists $signal_layers TopMetal2] && ![dict exists $supply_layers TopMetal2] && "TopMetal2" ni $above}] \
    "no shape on TopMetal2"
}

# ---------------------------------------------------------------- timing models

# The three models in one session, a corner each. Outputs are timed with the
# clocks propagated, which brings the models' clock tree delays in, and with
# the load that the specification gives the block's outputs.
if { $::env(VIEWS_CHECK) eq "liberty" } {
  set corners $::env(VIEWS_CORNERS)
  define_corners {*}$corners

  foreach corner $corners {
    set library razorbill_acq_$corner
    read_liberty -corner $corner $views/$library.lib
    set cell [get_lib_cells -quiet $library/razorbill_acq]
    if { $cell eq "" } {
      report_check lib/$corner 0 "no cell razorbill_acq in library $library"
      continue
    }

    set bits {}
    foreach pin [get_lib_pins $library/razorbill_acq/*] {
      if { ![$pin is_bus] } {
        lappend bits [get_name $pin]
      }
    }
    report_check lib/$corner/ports [expr {[lsort $bits] eq $port_names}] "[llength $bits] port bits"

    set clock_arcs 0
    set setup_arcs 0
    foreach arc_set [$cell timing_arc_sets] {
      set from [$arc_set from]
      if { $from eq "NULL" || [get_name $from] ne "clk" } continue
      switch [$arc_set role] {
        "Reg Clk to Q" { incr clock_arcs }
        "setup"        { incr setup_arcs }
      }
    }
    report_check lib/$corner/clk_arcs [expr {$clock_arcs > 0 && $setup_arcs > 0}] \
      "$clock_arcs clock-to-output and $setup_arcs setup arcs from clk"
  }

  # A wrapper that takes the model's ports one for one
  set wrapper $::env(VIEWS_SCRATCH)/views_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module views_wrapper ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
  foreach declaration $declarations {
    puts $channel "  [join $declaration] ;"
  }
  set connections [lmap declaration $declarations {format ".%s(%s)" [lindex $declaration 2] [lindex $declaration 2]}]
  puts $channel "  razorbill_acq u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design views_wrapper

  create_clock -name clk      -period 100 [get_ports clk]
  create_clock -name ring_clk -period 100 [get_ports ring_clk]
  set_propagated_clock [all_clocks]
  set_load 0.020 [all_outputs]
  set_output_delay 0 -clock clk [all_outputs]
  set_output_delay 0 -clock ring_clk -add_delay [all_outputs]

  set timed 0
  set unordered {}
  set closest ""
  foreach port [all_outputs] {
    set arrivals {}
    foreach corner $corners {
      set path [lindex [find_timing_paths -to $port -corner $corner -path_delay max] 0]
      if { $path ne "" } {
        lappend arrivals [sta::time_sta_ui [$path data_arrival_time]]
      }
    }
    if { [llength $arrivals] != [llength $corners] } continue
    incr timed
    if { [lsort -real -decreasing $arrivals] ne $arrivals || [llength [lsort -unique -real $arrivals]] != [llength $arrivals] } {
      lappend unordered "[get_name $port] [lmap time $arrivals {format %.3f $time}]"
    }
    set ratio [expr {[lindex $arrivals end] / [lindex $arrivals 0]}]
    if { $closest eq "" || $ratio > [lindex $closest 1] } {
      set closest [list [get_name $port] $ratio $arrivals]
    }
  }
  set closest_times [join [lmap time [lindex $closest 2] {format %.3f $time}] ", "]
  report_check lib/clock_to_output [expr {$timed > 0 && ![llength $unordered]}] \
    "$timed outputs timed, [llength $unordered] not faster at each corner from [lindex $corners 0] to [lindex $corners end]; closest [lindex $closest 0]: $closest_times ns"
  foreach line [lrange $unordered 0 4] {
    puts "      not faster: $line"
  }
}

# ---------------------------------------------------------------- parasitics

# One corner a session, on the netlist with that corner's cells
if { $::env(VIEWS_CHECK) eq "parasitics" } {
  set corner $::env(VIEWS_CORNER)
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design razorbill_acq

  sta::redirect_string_begin
  read_spef $views/razorbill_acq_$corner.spef
  set warnings [regexp -all -line {^Warning} [sta::redirect_string_end]]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing -1
  set partial -1
  regexp {Found (\d+) unannotated drivers} $annotation -> missing
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial

  # A spare cell's output is open: it has no net, or a net with no other
  # pin, and so no wire to annotate. Such drivers are counted apart.
  set open 0
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
      set section [expr {$part eq "" ? "missing" : "partial"}]
    } elseif {$section eq "missing" && [regexp {^\s+(\S+)$} $line -> name]} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      if {$net in {"" NULL}} {
        incr open
      } elseif {[llength [get_pins -quiet -of_objects $net]] == 1 && ![llength [get_ports -quiet -of_objects $net]]} {
        incr open
      }
    }
  }
  if {$missing >= 0} {
    set missing [expr {$missing - $open}]
  }
  report_check spef/$corner [expr {$warnings == 0 && $missing == 0 && $partial == 0}] \
    "$missing unannotated and $partial partly annotated drivers, $warnings warnings, $open open outputs apart"
}

# ---------------------------------------------------------------- hand-off constraints

# One mode and corner a session, in a plain timer with the netlist and the
# corner's cells alone. The file must stand alone, read without an error or
# a warning (a name that matches nothing is one), and leave no port or
# endpoint unconstrained.
if { $::env(VIEWS_CHECK) eq "sdc" } {
  set mode   $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  set file   [expr {[info exists ::env(VIEWS_SDC_FILE)] ? $::env(VIEWS_SDC_FILE) : "$views/razorbill_acq_${mode}_${corner}.sdc"}]
  set item   sdc/${mode}_$corner
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design razorbill_acq

  set channel [open $file]
  set text [read $channel]
  close $channel
  set outside [regexp -all -line -inline {^\s*source\s.*|^\s*[^#\s].*(?:mean_clock_arrival|at_mean_arrival|/opt/).*} $text]
  report_check $item/alone [expr {![llength $outside]}] \
    "[llength $outside] lines that read other files or procedures"
  foreach line [lrange $outside 0 4] {
    puts "      reads: [string trim $line]"
  }

  sta::redirect_string_begin
  set status [catch {read_sdc $file} message]
  set log [sta::redirect_string_end]
  set warnings [regexp -all -line -inline {^Warning.*} $log]
  report_check $item/read [expr {!$status && ![llength $warnings]}] \
    "[expr {$status ? "stopped: $message" : "read"}], [llength $warnings] warnings"
  foreach line [lrange $warnings 0 4] {
    puts "      $line"
  }
  if { $status } {
    puts "$failed checks failed"
    exit 1
  }

  sta::redirect_string_begin
  check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints \
    -multiple_clock -no_clock -loops -generated_clocks
  set lines [regexp -all -line -inline {^.*\S.*$} [sta::redirect_string_end]]

  # A spare flip-flop's clock pin is tied by a tie cell, so the timer holds
  # it at a constant and lists it as unclocked. Such pins are counted apart;
  # every other finding stays.
  set findings {}
  set tied 0
  set block {}
  foreach line [concat $lines [list "end"]] {
    if {[regexp {^\s+(\S+)$} $line -> name] && [llength $block]} {
      lappend block $name
      continue
    }
    if {[llength $block]} {
      set free [lmap name [lrange $block 1 end] {
        expr {[sta::pin_sim_logic_value [get_pins $name]] in {0 1} ? [continue] : $name}
      }]
      incr tied [expr {[llength $block] - 1 - [llength $free]}]
      if {[llength $free]} {
        lappend findings "Warning: There are [llength $free] unclocked register/latch pins." {*}$free
      }
      set block {}
    }
    if {[string match "*unclocked register/latch pin*" $line]} {
      set block [list $line]
    } elseif {$line ne "end"} {
      lappend findings $line
    }
  }
  report_check $item/constrained [expr {![llength $findings]}] \
    "check_setup: [expr {[llength $findings] ? [lindex $findings 0] : "clean"}], $tied tied clock pins apart"
  foreach line [lrange $findings 1 5] {
    puts "      $line"
  }
}

if { $failed } {
  puts "$failed checks failed"
  exit 1
}
