# ----------------------------------------------------------------------------
# views_agreement.tcl  Timing models against the flat design
# ----------------------------------------------------------------------------

# Ports and figures of the tables, by interface. A setup or hold figure is
# the time before or after the clock edge at the block's clock pin for
# which data at the port must be stable; an output figure is the latest
# (max) or earliest (min) arrival at the port after that edge.
set rows {
  lane1_tdata[2]   setup
  lane1_tdata[2]   hold
  lane3_tvalid     setup
  lane3_tvalid     hold
  beam_cmd_valid   max
  beam_cmd_valid   min
  stat_found       max
  stat_found       min
  ring_in_valid    setup
  ring_in_valid    hold
  ring_out_data[9] max
  ring_out_data[9] min
}

set step $::env(AGREEMENT_STEP)

# ---------------------------------------------------------------- figures

# Worst figure over the paths from or to the port, in ns. A setup or hold
# figure is the data path and the flip-flop's check against the capturing
# clock's latency, without clock uncertainty or common path credit.
proc figure {port check} {
  set side [expr {$check in {setup max} ? "max" : "min"}]
  if { $check in {setup hold} } {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $side \
                -group_path_count 20 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $side \
                -group_path_count 20 -endpoint_path_count 20]
  }
  set worst {}
  foreach end $ends {
    if { $check in {setup hold} ? ![$end is_check] : ![$end is_output_delay] } continue
    set arrival [expr {[$end data_arrival_time] * 1e9}]
    switch $check {
      setup -
      hold {
        set outside [get_property [lindex [get_property $end points] 0] arrival]
        set margin  [expr {[$end margin] * 1e9}]
        set latency [expr {[$end target_clk_delay] * 1e9}]
        set data    [expr {$arrival - $outside}]
        set value   [expr {$check eq "setup" ? $data + $margin - $latency : $latency + $margin - $data}]
      }
      max -
      min {
        set value $arrival
      }
    }
    if { $worst eq "" || ($check eq "min" ? $value < $worst : $value > $worst) } {
      set worst $value
    }
  }
  if { $worst eq "" } {
    error "no timed path for $check at $port"
  }
  return $worst
}

proc write_figures {kind} {
  global rows
  set channel [open $::env(AGREEMENT_OUT).part w]
  foreach {port check} $rows {
    puts $channel [join [list $::env(AGREEMENT_CORNER) $kind $port $check [format %.4f [figure $port $check]]] \t]
  }
  close $channel
  file rename -force $::env(AGREEMENT_OUT).part $::env(AGREEMENT_OUT)
}

proc read_libraries {} {
  foreach lib $::env(AGREEMENT_LIBS) {
    read_liberty $lib
  }
}

# ---------------------------------------------------------------- flat design

# The routed netlist with the sign-off's parasitics of the corner and the
# functional constraints, read in the sign-off's order.
if { $step eq "flat" } {
  read_libraries
  read_verilog $::env(AGREEMENT_NETLIST)
  link_design razorbill_acq
  read_spef $::env(AGREEMENT_SPEF)
  set ::clock_tree_built 1
  source $::env(AGREEMENT_SDC)
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  read_spef $::env(AGREEMENT_SPEF)
  write_figures flat
}

# ---------------------------------------------------------------- timing model

# The model in a wrapper that takes its ports one for one, with the clocks,
# driver, load and derates of constraints/func.sdc, as the chip sets them.
# The model holds the block's clock tree. No clock uncertainty is set.
if { $step eq "model" } {
  read_libraries
  read_liberty $::env(AGREEMENT_MODEL)
  if { [get_lib_cells -quiet */razorbill_acq] eq "" } {
    error "no cell razorbill_acq in $::env(AGREEMENT_MODEL)"
  }

  # Port declarations of the routed netlist, as {direction range name}
  set declarations {}
  set channel [open $::env(AGREEMENT_NETLIST)]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name] } {
      lappend declarations [list $direction $range $name]
    } elseif { [regexp {^\s*(wire|sg13g2_|RM_)} $line] } {
      break
    }
  }
  close $channel
  if { ![llength $declarations] } {
    error "no port declarations in $::env(AGREEMENT_NETLIST)"
  }

  set wrapper $::env(AGREEMENT_OUT).v
  set names [lmap declaration $declarations {lindex $declaration 2}]
  set channel [open $wrapper w]
  puts $channel "module agreement_wrapper ([join $names {, }]);"
  foreach declaration $declarations {
    puts $channel "  [join $declaration] ;"
  }
  puts $channel "  razorbill_acq u_block ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design agreement_wrapper

  # The core clock's period is the grade's (7.52 ns up to release 2.0)
  set core_period [expr {[info exists ::env(AGREEMENT_PERIOD)] ? $::env(AGREEMENT_PERIOD) : 7.52}]
  create_clock -name clk      -period $core_period [get_ports clk]
  create_clock -name ring_clk -period 25.0 [get_ports ring_clk]
  set_propagated_clock [all_clocks]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  set_load 0.020 [all_outputs]
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -early -net_delay  0.95
  set_timing_derate -late  -cell_delay 1.05
  set_timing_derate -late  -net_delay  1.05
  set_operating_conditions -analysis_type on_chip_variation
  foreach {port check} $rows {
    set clock [expr {[string match ring_* $port] ? "ring_clk" : "clk"}]
    if { $check in {setup hold} } {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
  write_figures model
}

# ---------------------------------------------------------------- table

if { $step eq "table" } {
  set corners $::env(AGREEMENT_CORNERS)
  set figures [dict create]
  foreach file $::env(AGREEMENT_FIGURES) {
    set channel [open $file]
    while { [gets $channel line] >= 0 } {
      set fields [split $line \t]
      if { [llength $fields] != 5 } {
        error "$file: unparsed line: $line"
      }
      lassign $fields corner kind port check value
      dict set figures $corner $kind $port $check $value
    }
    close $channel
  }

  set names {
    setup "setup"
    hold  "hold"
    max   "clk to output, max"
    min   "clk to output, min"
  }
  set widths {20 23 8 8 10}
  proc table_line {widths cells} {
    set text {}
    foreach width $widths cell $cells {
      lappend text [format "%-${width}s" $cell]
    }
    return [string trimright [join $text "  "]]
  }
  proc rule {widths} {
    return [join [lmap width $widths {string repeat = $width}] "  "]
  }

  set tables {}
  set largest {core 0.0 ring 0.0}
  foreach corner $corners {
    set lines [list "At $corner, the figures are:" "" [rule $widths] \
      [table_line $widths {Port Figure Model Flat Difference}] [rule $widths]]
    foreach {port check} $rows {
      set clock [expr {[string match ring_* $port] ? "ring_clk" : "clk"}]
      foreach kind {model flat} {
        if { ![dict exists $figures $corner $kind $port $check] } {
          error "no $kind figure for $check at $port, corner $corner"
        }
      }
      set model [dict get $figures $corner model $port $check]
      set flat  [dict get $figures $corner flat $port $check]
      set difference [expr {round(($model - $flat) * 1000) / 1000.0}]
      set group [expr {$clock eq "clk" ? "core" : "ring"}]
      dict set largest $group [expr {max([dict get $largest $group], abs($difference))}]
      lappend lines [table_line $widths [list "``$port``" [string map [list clk $clock] [dict get $names $check]] \
        [format %.3f $model] [format %.3f $flat] [format %+.3f [expr {$difference == 0 ? 0.0 : $difference}]]]]
    }
    lappend lines [rule $widths] ""
    lappend tables {*}$lines
  }

  set run $::env(AGREEMENT_RUN)
  set title "Timing models and the flat design"
  if {[info exists ::env(AGREEMENT_TITLE)] && $::env(AGREEMENT_TITLE) ne ""} {
    set title $::env(AGREEMENT_TITLE)
  }
  set title_rule [string repeat = [string length $title]]
  set text [list \
    ".. Generated by scripts/views_agreement.tcl (make views-agreement) on run $run; not to be edited." \
    "" \
    $title_rule \
    $title \
    $title_rule \
    "" \
    "1 Figures" \
    "=========" \
    "" \
    "Each corner's timing model (\`\`razorbill_acq_<corner>.lib\`\`) is written from" \
    "that corner's own parasitics, which are extracted with the kit's rules as" \
    "in the sign-off's timing: every via has the technology LEF's resistance," \
    "and capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast" \
    "corner. The tables below compare each model, timed in a wrapper, with the" \
    "routed netlist of run $run timed flat with the sign-off's own parasitics" \
    "of the corner and the functional constraints. Both have the constraints'" \
    "clocks, input driver, output load and 5% derates." \
    "" \
    "A setup or hold figure is the time before or after the clock edge at the" \
    "block's clock pin for which data at the port must be stable. It leaves out" \
    "the clock uncertainty, which the model does not hold. An output figure is" \
    "the latest (max) or earliest (min) arrival at the port after that edge." \
    "Times are in ns, and the difference is the model's figure less the flat" \
    "one." \
    "" \
    {*}$tables \
    [format "The ports on clk agree within %.3f ns. The ring ports differ by up to" [dict get $largest core]] \
    [format "%.3f ns. Their nets run from the west and east edges to their buffers," [dict get $largest ring]] \
    "and the model gives such a net to the outside as a pin capacitance." \
    "" \
    "2 Use at the chip" \
    "=================" \
    "" \
    "A model's clock-to-output arcs are nominal, and the chip's 5% derates" \
    "apply to them as to any cell, as in the wrapper here. Its setup and hold" \
    "arcs hold the block's derates already, which the chip's cell delay derates" \
    "do not reach. Clock uncertainty is applied by the chip. Each model holds" \
    "one corner and is read in a timer session or scene of that corner alone." \
    "" \
    "3 Modes" \
    "=======" \
    "" \
    "The models cover mode func only. They are written with the functional" \
    "constraints, which hold \`\`scan_en\`\` and \`\`scan_mode\`\` at 0, so they have no" \
    "arcs from \`\`scan_in\`\` and none to \`\`scan_out\`\`, and their other arcs are" \
    "those of functional operation. A Liberty cell holds one set of arcs, so" \
    "mode shift would need models of its own, which are not written. Shift" \
    "runs at 25 MHz with a quarter of the period at every port, and the chip" \
    "times it flat with the netlist, the parasitics and the hand-off" \
    "constraints of mode shift." \
    ]
  set channel [open $::env(AGREEMENT_RST).part w]
  puts $channel [join $text \n]
  close $channel
  file rename -force $::env(AGREEMENT_RST).part $::env(AGREEMENT_RST)
}
