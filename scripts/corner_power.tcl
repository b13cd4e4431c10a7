# ----------------------------------------------------------------------------
# corner_power.tcl  Workload power of the routed netlist at one corner
# ----------------------------------------------------------------------------

# Inputs by environment: POWER_CORNER, POWER_LIBS (cells first, then SRAMs),
# POWER_NETLIST, POWER_SPEF, POWER_ACTIVITY, POWER_SCRATCH and POWER_OUT.
foreach name {POWER_CORNER POWER_LIBS POWER_NETLIST POWER_SPEF POWER_ACTIVITY POWER_SCRATCH POWER_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "POWER FAIL: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(POWER_LIBS) $::env(POWER_NETLIST) $::env(POWER_SPEF) $::env(POWER_ACTIVITY)] {
  if { ![file readable $file] } {
    puts "POWER FAIL: cannot read $file"
    exit 1
  }
}
set corner $::env(POWER_CORNER)
file mkdir $::env(POWER_SCRATCH)

# ---------------------------------------------------------------- timing models

# The kit's SRAM models give the read data a rising_edge arc from A_CLK, and
# the timer then ignores any activity set on A_DOUT and on the buffers behind
# it. A copy in the scratch folder gives that one arc as combinational, so
# the read data carries the workload's counted activity. Power tables are
# unchanged.
foreach lib $::env(POWER_LIBS) {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set head [string first "bus(A_DOUT)" $text]
  if { $head >= 0 } {
    set arcs      [regexp -all {timing_type\s*:\s*rising_edge\s*;} $text]
    set read_arcs [regexp -all -start $head {timing_type\s*:\s*rising_edge\s*;} $text]
    if { $arcs != 1 || $read_arcs != 1 } {
      puts "POWER FAIL: $lib has not exactly one rising_edge arc, on A_DOUT"
      exit 1
    }
    regsub {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text
    set lib [file join $::env(POWER_SCRATCH) [file tail $lib]]
    set handle [open $lib w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $lib
}

# ---------------------------------------------------------------- design

read_verilog $::env(POWER_NETLIST)
link_design razorbill_acq

# The parasitics use their own divider inside the escaped names.
set divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
report_parasitic_annotation

# Port drivers and loads of the block's constraints. No clock is defined:
# a clock would set the full clock rate on every pin of its network, also
# behind the clock gates, in place of the workload's counted activity.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------- workload activity

# The activity file holds one line per pin and port,
#   set "::so::activity(NAME)" {DENSITY DUTY}
# with DENSITY in transitions per second, counted over the bench's workload
# run. Each line is read as a list, so no command in it is run.
set activity [dict create]
set handle [open $::env(POWER_ACTIVITY)]
while { [gets $handle line] >= 0 } {
  if { ![string match {set "::so::activity(*} $line] } continue
  if { [catch {lassign $line verb target values}] \
      || ![regexp {^::so::activity\((.+)\)$} $target -> object] \
      || [llength $values] != 2 } {
    puts "POWER FAIL: unreadable activity line: [string range $line 0 80]"
    exit 1
  }
  dict set activity $object $values
}
close $handle
if { [dict size $activity] == 0 } {
  puts "POWER FAIL: no activity in $::env(POWER_ACTIVITY)"
  exit 1
}

# Names in the file drop the escapes and write '.' for the divider.
proc activity_name {object} {
  string map {\\ {} / .} [get_full_name $object]
}

# Densities go to the command in transitions per nanosecond.
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [activity_name $pin]
  if { [dict exists $activity $name] } {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
foreach port [all_inputs] {
  set name [activity_name $port]
  if { [dict exists $activity $name] } {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}

# ---------------------------------------------------------------- report

report_power -digits 4 > $::env(POWER_OUT).txt
report_power -digits 6 -format json > $::env(POWER_OUT).json

# Every signal pin of a cell with a timing model must carry the workload's
# activity once power is found, or the total would rest on guesses.
set pins 0
set missing {}
foreach inst [get_cells -hierarchical *] {
  if { [$inst liberty_cell] eq "NULL" } continue
  foreach pin [get_pins -of_objects $inst] {
    if { [$pin is_pwr_gnd] || [$pin net] eq "NULL" } continue
    incr pins
    if { [lindex [get_property $pin activity] 2] ne "user" } {
      lappend missing [get_full_name $pin]
    }
  }
}
puts "POWER activity: $annotated pins and ports annotated, $pins signal pins, [llength $missing] without activity"
if { [llength $missing] } {
  puts "POWER FAIL: [llength $missing] pins without activity, first [lrange $missing 0 2]"
  exit 1
}

package require json
set handle [open $::env(POWER_OUT).json]
set report [json::json2dict [read $handle]]
close $handle
set total [dict get $report Total]
puts [format "POWER %-16s total %8.3f mW  internal %8.3f  switching %8.3f  leakage %8.4f" $corner \
  [expr {[dict get $total total] * 1e3}] [expr {[dict get $total internal] * 1e3}] \
  [expr {[dict get $total switching] * 1e3}] [expr {[dict get $total leakage] * 1e3}]]
