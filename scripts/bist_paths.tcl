# ----------------------------------------------------------------------------
# bist_paths.tcl  Memory self-test paths with the sign-off's timing
# ----------------------------------------------------------------------------

# One corner and check a session, on the routed layout with the sign-off's
# parasitics and the functional constraints. Each group below is a set of
# start and end pins, and its worst path is written with its slack.
set corner $::env(BIST_CORNER)
set check  $::env(BIST_CHECK)
set side   [expr {$check eq "setup" ? "max" : "min"}]

source [file join [file dirname [info script]] signoff_corner.tcl]
read_signoff_corner $::env(BIST_LIBS) $::env(BIST_LEFS) $::env(BIST_DEF) $::env(BIST_SPEF) $::env(BIST_SDC)

proc matching {pins pattern} {
  set found {}
  foreach pin $pins {
    if { [string match $pattern [get_full_name $pin]] } {
      lappend found $pin
    }
  }
  return $found
}

proc require {pins what minimum} {
  if { [llength $pins] < $minimum } {
    error "[llength $pins] pins for $what, $minimum or more expected"
  }
  return $pins
}

# ---------------------------------------------------------------- pin sets

set clock_pins [all_registers -clock_pins]
set data_pins  [all_registers -data_pins]
# Release 6.0 has two SRAMs and compares the registered read word, so its
# settings name the count and the read registers.
set sram_count [expr {[info exists ::env(BIST_SRAMS)] ? $::env(BIST_SRAMS) : 8}]
set srams      [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if { [llength $srams] != $sram_count } {
  error "[llength $srams] SRAMs, $sram_count expected"
}

set controller    [require [matching $clock_pins u_mbist.*] "the controller's registers" 20]
set controller_in [require [matching $data_pins u_mbist.*] "the controller's inputs" 20]
set port_clocks   [require [matching $clock_pins *.u_bist_port.*] "the port units' registers" $sram_count]
set port_data     [require [matching $data_pins *.u_bist_port.*] "the port units' inputs" $sram_count]
set compare_data  [require [matching $data_pins *.u_bist_port.fail*] "the compare registers" $sram_count]
set sram_clocks   [get_pins -of_objects $srams -filter "name == A_CLK"]
set bist_inputs   {}
foreach name {A_BIST_MEN A_BIST_WEN A_BIST_REN A_BIST_ADDR* A_BIST_DIN* A_BIST_BM*} {
  set bist_inputs [concat $bist_inputs [get_pins -of_objects $srams -filter "name =~ $name"]]
}
require $bist_inputs "the SRAMs' BIST inputs" 8

# ---------------------------------------------------------------- worst path of each group

set lines {}
proc group {title from to} {
  upvar lines lines side side
  set path [lindex [find_timing_paths -from $from -to $to -path_delay $side] 0]
  if { $path eq "" } {
    error "no $side path for $title"
  }
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  lappend lines [format "%-34s %8.3f ns  %s -> %s" $title [expr {[$path slack] * 1e9}] $start $end]
}

group "operation to the port units"   $controller $port_data
group "port units to the SRAM pins"   $port_clocks $bist_inputs
if { [info exists ::env(BIST_READ_REGISTERS)] } {
  set read_data  {}
  set read_clock {}
  foreach pattern $::env(BIST_READ_REGISTERS) {
    set read_data  [concat $read_data [matching $data_pins $pattern]]
    set read_clock [concat $read_clock [matching $clock_pins $pattern]]
  }
  require $read_data "the read registers" $sram_count
  group "SRAM output to the read register" $sram_clocks $read_data
  group "read register to the compare"     $read_clock $compare_data
} else {
  group "SRAM output to the compare"    $sram_clocks $compare_data
}
group "fail bits to the controller"   $port_clocks $controller_in

# ---------------------------------------------------------------- A_BIST_EN

# The kit's Liberty gives A_BIST_EN no check, so its arrival from the port
# unit's mode register is reported against the period, unconstrained.
foreach pin [get_pins -of_objects $srams -filter "name == A_BIST_EN"] {
  set path [lindex [find_timing_paths -to $pin -unconstrained -path_delay $side] 0]
  if { $path eq "" } {
    error "no path to [get_full_name $pin]"
  }
  lappend lines [format "%-34s %8.3f ns  %s -> %s" "A_BIST_EN arrival (no check)" \
    [expr {[$path data_arrival_time] * 1e9}] [get_full_name [get_property $path startpoint]] [get_full_name $pin]]
}

set handle [open $::env(BIST_OUT) w]
puts $handle "# $corner $check"
foreach line $lines {
  puts $handle $line
}
close $handle
puts [join $lines \n]
