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
set srams      [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if { [llength $srams] != 8 } {
  error "[llength $srams] SRAMs, 8 expected"
}

set controller    [require [matching $clock_pins u_mbist.*] "the controller's registers" 20]
set controller_in [require [matching $data_pins u_mbist.*] "the controller's inputs" 20]
set port_clocks   [require [matching $clock_pins *.u_bist_port.*] "the port units' registers" 8]
set port_data     [require [matching $data_pins *.u_bist_port.*] "the port units' inputs" 8]
set compare_data  [require [matching $data_pins *.u_bist_port.fail*] "the compare registers" 8]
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
group "SRAM output to the compare"    $sram_clocks $compare_data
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
