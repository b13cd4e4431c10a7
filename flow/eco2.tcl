# ----------------------------------------------------------------------------
# eco2.tcl  ECO 2: configuration lock as a metal-only change (release 1.3)
# ----------------------------------------------------------------------------
# Run by the flow's "run" target on a copy of release 1.2's 6_final.odb.
# No cell is added, removed, moved or resized, and the fill stays: the
# change takes spare cells of release 1.2's pool, removes their tie
# connections, connects them, stitches the lock flip-flop into the ring
# clock's scan chain and routes the changed nets with every other net held.
# Every net and pin is found by query; a decode net of the synthesized
# logic is taken only after its function, computed from the Liberty
# functions of its cone over access_write and the ten address bits, is
# the one meant. Writes 6_1_fill.odb and the mapping table.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco2_start.odb eco2_start.sdc

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco2_changes.txt w]
set max_fanout 8

# ---------------------------------------------------------------- queries

proc fail {message} {
  puts $::report "ECO2 FAIL: $message"
  close $::report
  error "ECO2: $message"
}

proc eco_fail {message} {
  fail $message
}

source $::env(FLOW_DIR)/eco_queries.tcl

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

proc room {net extra} {
  return [expr {[llength [sinks $net]] + $extra <= $::max_fanout}]
}

# Registers by their RTL name (synthesis appends the register kind).
set registers [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst] && [regexp {^(.*)\$(_[A-Z0-9_]+_)$} [plain [$inst getName]] -> register kind]} {
    dict set registers $register [list $inst $kind]
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    fail "no register $name in the start database"
  }
  lassign [dict get $::registers $name] inst kind
  if {[regexp {_[PN][PN]1[PN]?_$} $kind]} {
    fail "register $name holds its complement ($kind)"
  }
  return $inst
}

# Of nets driven by a cell, the one with a pin nearest point that can take
# extra loads
proc nearest_with_room {nets point extra what} {
  set best "NULL"
  set best_distance 0
  foreach net $nets {
    if {![room $net $extra] || [driver $net] == "NULL"} {
      continue
    }
    set gap ""
    foreach iterm [$net getITerms] {
      set pin_gap [distance [$iterm getInst] $point]
      if {$gap == "" || $pin_gap < $gap} {
        set gap $pin_gap
      }
    }
    if {$best == "NULL" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best == "NULL"} {
    fail "no net of $what with room for $extra loads among [llength $nets]"
  }
  return $best
}

# ---------------------------------------------------------------- truth tables

# A net's function over access_write (bit 0 of the row number) and the ten
# address bits (bits 1 to 10) is held as a 2,048-bit integer, one bit a
# row, and computed from the Liberty function of each cell in its cone.
set rows    2048
set tt_mask [expr {(1 << $rows) - 1}]

proc tt_input {bit} {
  set value 0
  for {set row 0} {$row < $::rows} {incr row} {
    if {($row >> $bit) & 1} {
      set value [expr {$value | (1 << $row)}]
    }
  }
  return $value
}

set tt_write [tt_input 0]
for {set bit 0} {$bit < 10} {incr bit} {
  set tt_address($bit) [tt_input [expr {$bit + 1}]]
}

# The rows where the address matches pattern, written from bit 9 to bit 0
# with - for a free bit
proc tt_cube {pattern} {
  set value $::tt_mask
  for {set bit 0} {$bit < 10} {incr bit} {
    set char [string index $pattern [expr {9 - $bit}]]
    if {$char == "1"} {
      set value [expr {$value & $::tt_address($bit)}]
    } elseif {$char == "0"} {
      set value [expr {$value & ($::tt_mask ^ $::tt_address($bit))}]
    }
  }
  return $value
}

proc tt_not {value} {
  return [expr {$::tt_mask ^ $value}]
}

proc tt_write_at {address} {
  set pattern [string range [format %010s [format %b $address]] 0 9]
  return [expr {$::tt_write & [tt_cube [string map {" " 0} $pattern]]}]
}

# Liberty function of a cell's output, as a Tcl expression over its pins
set functions [dict create]
proc function_of {master pin} {
  set key $master/$pin
  if {![dict exists $::functions $key]} {
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    set text [expr {$lib_pin == "" ? "" : [get_property $lib_pin function]}]
    if {$text == "" || ![regexp {^[A-Z0-9_!*+^() ]+$} $text] || [string match {*IQ*} $text]} {
      dict set ::functions $key ""
    } else {
      if {[regexp {[A-Z0-9_)]\s+[A-Z!(]} $text]} {
        fail "function of $key not understood: $text"
      }
      regsub -all {([A-Z][A-Z0-9_]*)} $text {$p(\1)} text
      dict set ::functions $key [string map {! ~ * & + |} $text]
    }
  }
  return [dict get $::functions $key]
}

proc evaluate {function values} {
  array set p $values
  return [expr "($function) & \$::tt_mask"]
}

# Forward from the inputs through combinational cells, as far as every
# input of a cell is known
proc compute_tables {inputs} {
  set tables [dict create]
  foreach {net value} $inputs {
    dict set tables $net $value
  }
  set frontier [dict keys $tables]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [sinks $net] {
        set inst [$iterm getInst]
        if {[is_register $inst] || [$inst findITerm CLK] != "NULL"} {
          continue
        }
        set values {}
        set known 1
        set outputs {}
        foreach pin [$inst getITerms] {
          set pin_name [[$pin getMTerm] getName]
          if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
            continue
          }
          if {[$pin getIoType] == "OUTPUT"} {
            lappend outputs $pin
          } elseif {[$pin getNet] != "NULL" && [dict exists $tables [$pin getNet]]} {
            lappend values $pin_name [dict get $tables [$pin getNet]]
          } else {
            set known 0
          }
        }
        if {!$known} {
          continue
        }
        foreach output $outputs {
          set out_net [$output getNet]
          if {$out_net == "NULL" || [dict exists $tables $out_net]} {
            continue
          }
          set function [function_of [master_of $inst] [[$output getMTerm] getName]]
          if {$function == ""} {
            continue
          }
          dict set tables $out_net [evaluate $function $values]
          lappend next $out_net
        }
      }
    }
    set frontier $next
  }
  return $tables
}

# Nets with the given table, nearest point first
proc nets_with {tables value point} {
  set found {}
  dict for {net table} $tables {
    if {$table == $value && [driver $net] != "NULL"} {
      lappend found [list $net [distance [driver $net] $point]]
    }
  }
  return [lmap item [lsort -integer -index 1 $found] {lindex $item 0}]
}

# Registers reached from net through combinational cells
proc reached_registers {net} {
  set seen [list $net]
  set result {}
  for {set index 0} {$index < [llength $seen]} {incr index} {
    foreach iterm [sinks [lindex $seen $index]] {
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[lsearch -exact $result $inst] < 0} {
          lappend result $inst
        }
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin getIoType] == "OUTPUT" && [$pin getNet] != "NULL" && [lsearch -exact $seen [$pin getNet]] < 0} {
          lappend seen [$pin getNet]
        }
      }
    }
  }
  return $result
}

# ---------------------------------------------------------------- spare cells

# A spare cell is free while every input hangs on a tie cell's net and no
# output is connected.
proc spare {name} {
  set inst [inst_of $name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm getIoType] == "OUTPUT"} {
      if {$net != "NULL"} {
        fail "spare $name is already used: its output drives [$net getName]"
      }
    } elseif {$net == "NULL" || [driver $net] == "NULL" || ![string match {sg13g2_tie*} [master_of [driver $net]]]} {
      fail "spare $name is already used: input [[$iterm getMTerm] getName] is not tied"
    }
  }
  return $inst
}

set used      {}
set eco_nets  {}
set touched   {}
set mapping   {}

proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc add_net {name} {
  set net [odb::dbNet_create $::block eco2_net_$name]
  if {$net == "NULL"} {
    fail "could not create net eco2_net_$name"
  }
  $net setSigType SIGNAL
  lappend ::eco_nets $net
  touch $net
  return $net
}

# Takes a spare into use: its inputs leave their tie nets, then pins lists
# pin and net pairs.
proc use_spare {name function pins {cut ""}} {
  set inst [spare $name]
  # The spare stage marks its cells dont_touch; a cell in use is marked
  # again once connected.
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] == "INPUT" && [$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
  set made {}
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
      fail "spare $name has no pin $pin"
    }
    if {[$iterm getIoType] == "INPUT" && ![room $net 1]} {
      fail "net [$net getName] has no room for $name/$pin"
    }
    $iterm connect $net
    touch $net
    lappend made "$pin=[plain [$net getName]]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] == "INPUT" && [$iterm getNet] == "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      fail "input [[$iterm getMTerm] getName] of spare $name is left open"
    }
  }
  $inst setDoNotTouch 1
  lappend ::used $inst
  lassign [center $inst] x y
  lappend ::mapping [list $function $name [master_of $inst] [um $x] [um $y] [join $made " "] $cut]
  return $inst
}

# Cuts the net on a driver's output: the driver takes a new net, which is
# returned, and the old net keeps its sinks for the new driver.
proc cut_at_driver {net name} {
  set iterm [driver_iterm $net]
  if {$iterm == "NULL"} {
    fail "net [$net getName] has no driver to cut at"
  }
  set head [add_net $name]
  $iterm disconnect
  $iterm connect $head
  touch $net
  return $head
}

# Cuts a register's input pin off its net: the pin takes a new net, which is
# returned.
proc cut_at_pin {inst pin name} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set tail [add_net $name]
  $iterm disconnect
  $iterm connect $tail
  touch $old
  return [list $tail $old]
}

# ---------------------------------------------------------------- start database

set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [master_of $inst] [$inst getLocation] [$inst getOrient]]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ---------------------------------------------------------------- ring node decode

set node u_ring.u_node
set write_net [pin_net [register $node.access_write] Q]
set read_net  [pin_net [register $node.access_read] Q]
set inputs [list $write_net $tt_write]
for {set bit 0} {$bit < 10} {incr bit} {
  set address_net($bit) [pin_net [register "$node.access_address\[$bit\]"] Q]
  lappend inputs $address_net($bit) $tt_address($bit)
}
set tables [compute_tables $inputs]
puts $report "decode nets with a known function over access_write and the address: [dict size $tables]"

# The lock and its cells sit in the island nearest the node's decode.
set node_point [center [driver $write_net]]

proc decode_net {what value {extra 1}} {
  set nets [nets_with $::tables $value $::node_point]
  if {[llength $nets] == 0} {
    fail "no net computes $what"
  }
  set net [nearest_with_room $nets $::node_point $extra $what]
  puts $::report "decode: $what is net [plain [$net getName]] (driver [plain [[driver $net] getName]], [llength $nets] nets with that function)"
  return $net
}

set not_block_010 [decode_net "not address 0x010-0x01F" [tt_not [tt_cube 000001----]]]
set not_00xx00    [decode_net "not (address bits 9:8 = 00 and 1:0 = 00)" [tt_not [tt_cube 00------00]]]
set bits_3_2_zero [decode_net "address bits 3:2 = 00" [tt_cube ------00--]]
set bits_3_1_any  [decode_net "address bit 3, 2 or 1 set" [tt_not [tt_cube ------000-]]]
set not_write_low [decode_net "not (access_write and address 0x000-0x00F)" [tt_not [expr {$tt_write & [tt_cube 000000----]}]]]

# The write enable of each settings register: the nets whose function is
# the write to its address, either polarity, whose driver takes neither.
# Each must reach the register's flip-flops and nothing else, and together
# they must reach every flip-flop of the register.
set settings {
  DWELL         0x002 {dwell_setting}
  SETTLE        0x003 {settle_setting}
  THRESHOLD     0x004 {threshold_setting}
  HEADER0       0x005 {header_setting 0 15}
  HEADER1       0x006 {header_setting 16 31}
  SUBARRAY_MASK 0x007 {subarray_mask}
}

proc register_bits {spec} {
  lassign $spec name low high
  set result {}
  dict for {register entry} $::registers {
    if {[regexp "^$::node\\.$name\\\[(\[0-9\]+)\\\]\$" $register -> bit]} {
      if {$low == "" || ($bit >= $low && $bit <= $high)} {
        lappend result [lindex $entry 0]
      }
    }
  }
  return $result
}

set enable_roots {}
foreach {label address spec} $settings {
  set active_high [tt_write_at $address]
  set active_low  [tt_not $active_high]
  set candidates {}
  dict for {net table} $tables {
    if {$table == $active_high || $table == $active_low} {
      lappend candidates $net
    }
  }
  set roots {}
  foreach net $candidates {
    set source [driver $net]
    set from_candidate 0
    foreach iterm [$source getITerms] {
      if {[$iterm getIoType] == "INPUT" && [lsearch -exact $candidates [$iterm getNet]] >= 0} {
        set from_candidate 1
      }
    }
    if {!$from_candidate} {
      lappend roots $net
    }
  }
  set bits [register_bits $spec]
  if {[llength $bits] == 0} {
    fail "no flip-flops of $label"
  }
  set covered {}
  foreach net $roots {
    foreach inst [reached_registers $net] {
      if {[lsearch -exact $bits $inst] < 0} {
        fail "write enable [plain [$net getName]] of $label also reaches [plain [$inst getName]]"
      }
      if {[lsearch -exact $covered $inst] < 0} {
        lappend covered $inst
      }
    }
    set polarity [expr {[dict get $tables $net] == $active_high ? "high" : "low"}]
    lappend enable_roots [list $label $net $polarity]
    puts $report "decode: $label write enable root [plain [$net getName]] active $polarity, driver [plain [[driver $net] getName]]"
  }
  if {[llength $covered] != [llength $bits]} {
    fail "the write enables of $label reach [llength $covered] of its [llength $bits] flip-flops"
  }
}

# ---------------------------------------------------------------- mapping

# The lock flip-flop and most of its logic take island i25, the island
# nearest the node's decode (about 60 um), which has a ring_clk leaf with
# room 13 um away; the rest take i23 and i28 on either side of it. Kinds of
# which an island holds one are taken from different islands where the
# logic allows, so that the pool's reach stays inside its bound.
set lock_cell spare_i25_sdff_0
set cells {
  lock_n        spare_i25_inv_0
  lock_copy     spare_i25_buf_0
  decode_high   spare_i25_nor2_0
  decode_low    spare_i25_mux2_0
  decode_lock   spare_i25_and2_0
  lock_write    spare_i23_mux2_0
  lock_next     spare_i25_ao21_0
  not_lock_read spare_i28_nand2_0
  lock_read     spare_i28_nor2_0
  read_data     spare_i28_ao21_0
  settings_addr spare_i25_xor2_0
  settings_lock spare_i25_nand2_0
  settings_fail spare_i23_nor2_0
  refused_next  spare_i25_or2_0
}
# One gate for each write-enable root of a settings register, in the order
# in which the roots are found
set setting_cells {
  DWELL         {spare_i25_mux2_1}
  SETTLE        {spare_i23_and2_0}
  THRESHOLD     {spare_i23_or2_0 spare_i28_or2_0}
  HEADER0       {spare_i23_mux2_1}
  HEADER1       {spare_i28_and2_0}
  SUBARRAY_MASK {spare_i28_mux2_0}
}

# ---------------------------------------------------------------- edits

# The lock flip-flop: clock from the nearest ring_clk leaf with room that
# clocks flip-flops alone, reset from the ring reset tree, scan enable
# from the nearest scan-enable net with room.
set lock [spare $lock_cell]
set lock_point [center $lock]

proc ring_clock_leaf {point} {
  set leaves {}
  foreach net [$::block getNets] {
    if {![string match clknet_leaf_*_ring_clk [$net getName]] || ![room $net 1]} {
      continue
    }
    set flops_only 1
    foreach iterm [sinks $net] {
      if {![is_register [$iterm getInst]] || [[$iterm getMTerm] getName] != "CLK"} {
        set flops_only 0
      }
    }
    # The leaf must hang on the ring_clk port through clock buffers and an
    # even number of clock inverters.
    set root $net
    set inversions 0
    while {[driver $root] != "NULL" && [regexp {^sg13g2_(buf|inv)_} [master_of [driver $root]] -> kind]} {
      incr inversions [expr {$kind == "inv"}]
      set root [pin_net [driver $root] A]
    }
    if {$flops_only && [driver $root] == "NULL" && [llength [$root getBTerms]] == 1 &&
        [[lindex [$root getBTerms] 0] getName] == "ring_clk" && $inversions % 2 == 0} {
      lappend leaves $net
    }
  }
  return [nearest_with_room $leaves $point 1 "ring_clk leaves"]
}

set lock_clock  [ring_clock_leaf $lock_point]

# The ring domain's synchronized reset: from the synchronizer's output
# through buffers and the data input A0 of the scan-mode reset multiplexer
# down to the nets that reach the reset pins of registers.
proc reset_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [sinks [lindex $nets $index]] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $inst] || ([string match sg13g2_mux2_* [master_of $inst]] && $pin == "A0")} {
        lappend nets [pin_net $inst X]
      }
    }
  }
  set result {}
  foreach net $nets {
    foreach iterm [sinks $net] {
      if {[[$iterm getMTerm] getName] == "RESET_B" && [lsearch -exact $result $net] < 0} {
        lappend result $net
      }
    }
  }
  return $result
}
set ring_resets [reset_tree [pin_net [register u_ring_reset_sync.stage2_n] Q]]
set lock_reset  [nearest_with_room $ring_resets $lock_point 1 "the ring reset tree"]
set scan_enable_root [$block findNet scan_en]
if {$scan_enable_root == "NULL"} {
  fail "no scan_en net"
}
# Nets of the scan enable tree that drive scan-enable pins of registers and
# carry scan_en itself: through buffers and an even number of inverters.
set scan_enables {}
foreach net [$block getNets] {
  set drives_sce 0
  foreach iterm [sinks $net] {
    if {[[$iterm getMTerm] getName] == "SCE" && [is_register [$iterm getInst]]} {
      set drives_sce 1
    }
  }
  if {!$drives_sce} {
    continue
  }
  set root $net
  set inversions 0
  while {[driver $root] != "NULL" && [regexp {^sg13g2_(buf|inv)_} [master_of [driver $root]] -> kind]} {
    incr inversions [expr {$kind == "inv"}]
    set root [pin_net [driver $root] A]
  }
  if {$root == $scan_enable_root && $inversions % 2 == 0} {
    lappend scan_enables $net
  }
}
set lock_enable [nearest_with_room $scan_enables $lock_point 1 "the scan enable tree"]

# Scan: ahead of the ring_clk chain register nearest the lock whose scan
# input comes straight from another register, so the chain runs
# previous -> lock -> next.
set next_flop "NULL"
set next_gap 0
foreach inst [$block getInsts] {
  if {![is_register $inst] || $inst == $lock || [string match spare_* [$inst getName]]} {
    continue
  }
  if {![string match clknet_*ring_clk [[pin_net $inst CLK] getName]]} {
    continue
  }
  set source [driver [pin_net $inst SCD]]
  if {$source == "NULL" || ![is_register $source] || [string match spare_* [$source getName]]} {
    continue
  }
  set gap [distance $inst $lock_point]
  if {$next_flop == "NULL" || $gap < $next_gap} {
    set next_flop $inst
    set next_gap $gap
  }
}
if {$next_flop == "NULL"} {
  fail "no ring_clk chain register to stitch ahead of"
}
set scan_previous [pin_net $next_flop SCD]
set previous_flop [driver $scan_previous]

# The lock's output net carries the register's RTL name.
set lock_net [odb::dbNet_create $block "u_ring.u_node.config_lock"]
$lock_net setSigType SIGNAL
lappend eco_nets $lock_net
touch $lock_net

# Signals of the ring node near the lock
set data_bit0 [nearest_with_room [signal_nets [pin_net [register $node.mid_data\[0\]] Q]] $lock_point 1 "mid_data\[0\]"]
set refused_flop [register $node.status_refused]
set out_flop     [register $node.ring_out_data\[0\]]

# Settings write while locked: ~a3 & (a3 | a2 | a1) = ~a3 & (a2 | a1) by
# the exclusive-or, then with LOCK and with access_write at 0x000-0x00F.
# Address 0x014: bits 9:4 = 000001 and bits 9:8, 1:0 = 00 by the nor, bits
# 3:2 = 01 by the multiplexer (bits 3:2 = 00 is 0 whenever bit 3 is set).
proc cell {function} {
  return [dict get $::cells $function]
}

set lock_n    [add_net lock_n]
set lock_copy [add_net lock_copy]
use_spare [cell lock_n]    "LOCK inverted, for the active-high enables" [list A $lock_net Y $lock_n]
use_spare [cell lock_copy] "LOCK copy, for the loads beyond island i25" [list A $lock_net X $lock_copy]

set decode_high [add_net decode_high]
set decode_low  [add_net decode_low]
set decode_lock [add_net decode_lock]
use_spare [cell decode_high] "address bits 9:4 = 000001, 9:8 and 1:0 = 00" \
  [list A $not_block_010 B $not_00xx00 Y $decode_high]
use_spare [cell decode_low] "address bits 3:2 = 01" \
  [list S $address_net(3) A0 $address_net(2) A1 $bits_3_2_zero X $decode_low]
use_spare [cell decode_lock] "address = 0x014" [list A $decode_high B $decode_low X $decode_lock]

set lock_write [add_net lock_write]
set lock_next  [add_net lock_next]
use_spare [cell lock_write] "access_write and address = 0x014" \
  [list S $decode_lock A0 $decode_lock A1 $write_net X $lock_write]
use_spare [cell lock_next] "next LOCK = LOCK or (write to 0x014 and data bit 0)" \
  [list A1 $lock_write A2 $data_bit0 B1 $lock_net X $lock_next]

use_spare $lock_cell "LOCK register (ring_clk, ring reset, chain 8)" \
  [list CLK $lock_clock RESET_B $lock_reset SCE $lock_enable D $lock_next SCD $scan_previous Q $lock_net] \
  "SCD of [plain [$next_flop getName]]"
set next_scan [$next_flop findITerm SCD]
$next_scan disconnect
$next_scan connect $lock_net
touch $scan_previous

# The read answer replaces the data word only where the header register
# holds no new header (access_read takes header_read one cycle later, and
# the output register's header branch comes first), so the term leaves out
# header_read, the D input of access_read.
# The node number is the RTL's NODE parameter (3); make
# eco2-layout-broken gives another, and the check must then stop the stage.
set node_number [expr {[info exists ::env(ECO2_NODE)] ? $::env(ECO2_NODE) : 3}]
set header_read [pin_net [register $node.access_read] D]
set header_inputs {}
set header_value $tt_mask
set bit 0
set header_bits [list $node.mid_valid 1 $node.mid_sop 1 $node.in_valid 1 $node.in_sop 0 \
  "$node.mid_data\[10\]" 0 "$node.mid_data\[11\]" 0]
for {set index 0} {$index < 4} {incr index} {
  lappend header_bits "$node.mid_data\[[expr {12 + $index}]\]" [expr {($node_number >> $index) & 1}]
}
foreach {register value} $header_bits {
  set pattern [tt_input $bit]
  lappend header_inputs [pin_net [register $register] Q] $pattern
  set header_value [expr {$header_value & ($value ? $pattern : [tt_not $pattern])}]
  incr bit
}
set header_tables [compute_tables $header_inputs]
if {![dict exists $header_tables $header_read] || [dict get $header_tables $header_read] != $header_value} {
  fail "the D input of access_read, [plain [$header_read getName]], is not header_read of node $node_number reading"
}
puts $report "decode: header_read is net [plain [$header_read getName]], checked over mid_valid, mid_sop, in_valid, in_sop and mid_data\[15:10\]"
set not_lock_read [add_net not_lock_read]
set lock_read     [add_net lock_read]
lassign [cut_at_pin $out_flop D read_data0] read_tail read_old
use_spare [cell not_lock_read] "not (access_read and address = 0x014)" \
  [list A $decode_lock B $read_net Y $not_lock_read]
use_spare [cell lock_read] "access_read, address = 0x014 and no header_read" \
  [list A $not_lock_read B $header_read Y $lock_read]
use_spare [cell read_data] "ring_out_data\[0\] next = old or (read of 0x014 and LOCK)" \
  [list A1 $lock_read A2 $lock_copy B1 $read_old X $read_tail] "D of [plain [$out_flop getName]]"

set settings_addr [add_net settings_address]
set settings_lock [add_net settings_lock]
set settings_fail [add_net settings_refuse]
use_spare [cell settings_addr] "address bits 3:1 in 001-111 with bit 3 clear" \
  [list A $bits_3_1_any B $address_net(3) X $settings_addr]
use_spare [cell settings_lock] "not (settings address and LOCK)" \
  [list A $settings_addr B $lock_net Y $settings_lock]
use_spare [cell settings_fail] "settings_refuse = access_write, address 0x002-0x007 and LOCK" \
  [list A $not_write_low B $settings_lock Y $settings_fail]
lassign [cut_at_pin $refused_flop D refused_next] refused_tail refused_old
use_spare [cell refused_next] "status_refused next = old or settings_refuse" \
  [list A $settings_fail B $refused_old X $refused_tail] "D of [plain [$refused_flop getName]]"

# Each write-enable root is cut at its driver: an active-low enable
# becomes old or LOCK, an active-high one old and not LOCK.
set gate_index [dict create]
foreach root $enable_roots {
  lassign $root label net polarity
  set index [expr {[dict exists $gate_index $label] ? [dict get $gate_index $label] : 0}]
  dict set gate_index $label [expr {$index + 1}]
  set name [lindex [dict get $setting_cells $label] $index]
  if {$name == ""} {
    fail "no gate mapped for write-enable root $index of $label"
  }
  set root_name [plain [$net getName]]
  set master [master_of [inst_of $name]]
  set head [cut_at_driver $net [string tolower $label]_enable_$index]
  if {$polarity == "low"} {
    set function "$label write enable (active low) or LOCK"
    switch -glob $master {
      sg13g2_or2_*  { set pins [list A $head B $lock_copy X $net] }
      sg13g2_mux2_* { set pins [list S $lock_copy A0 $head A1 $lock_copy X $net] }
      default       { fail "$name ($master) cannot gate an active-low enable" }
    }
  } else {
    set function "$label write enable (active high) and not LOCK"
    switch -glob $master {
      sg13g2_and2_* { set pins [list A $head B $lock_n X $net] }
      sg13g2_mux2_* { set pins [list S $lock_n A0 $lock_n A1 $head X $net] }
      default       { fail "$name ($master) cannot gate an active-high enable" }
    }
  }
  use_spare $name $function $pins "$root_name cut at [plain [[driver $head] getName]]"
}
foreach {label names} $setting_cells {
  if {[llength $names] != [expr {[dict exists $gate_index $label] ? [dict get $gate_index $label] : 0}]} {
    fail "$label has [llength $names] gates mapped but a different number of write-enable roots"
  }
}

# ---------------------------------------------------------------- checks of the edits

set changed 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    fail "cell [plain $name] of release 1.2 was removed"
  }
  if {[list [master_of $inst] [$inst getLocation] [$inst getOrient]] != $place} {
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $start_places]} {
  fail "$changed cells of release 1.2 moved or changed master, or cells were added"
}
foreach inst $used {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm getIoType] == "INPUT" && [driver $net] != "NULL" &&
        [string match {sg13g2_tie*} [master_of [driver $net]]]} {
      fail "used spare [$inst getName] still has a tied input"
    }
  }
}
foreach net $touched {
  if {[llength [sinks $net]] > $max_fanout} {
    fail "net [plain [$net getName]] drives [llength [sinks $net]] loads"
  }
}

# ---------------------------------------------------------------- routing

# The touched nets lose their wires and are routed again; every other net
# is held as special wiring meanwhile.
source $::env(FLOW_DIR)/held_nets.tcl

proc hold_others {} {
  set held {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [lsearch -exact $::touched $net] >= 0 ||
        [$net getWire] == "NULL"} {
      continue
    }
    hold_net $net
    lappend held $net
  }
  return $held
}

proc release {held} {
  foreach net $held {
    release_net $net
  }
}

set rerouted {}
proc route_touched {stem} {
  foreach net $::touched {
    if {[lsearch -exact $::rerouted $net] < 0} {
      lappend ::rerouted $net
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt
  set overflow 0
  foreach category [$::block getMarkerCategories] {
    if {[$category getName] eq "Global route"} {
      incr overflow [$category getMarkerCount]
    }
  }
  puts $::report "global routing ($stem): $overflow gcell edges over capacity"
  if {$overflow > 0} {
    fail "global routing left $overflow gcell edges over capacity"
  }
  set held [hold_others]
  puts $::report "nets held during routing ($stem): [llength $held], routed: [llength $::touched]"
  detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed 1 -verbose 1
  release $held
  set ::touched {}
}

route_touched eco2

# ---------------------------------------------------------------- hold on the new paths

# Hold at the fast corner on extracted wires, at every endpoint that the
# change made or rewired, to the flow's margin. A miss takes the delay cell
# of the pool nearest the endpoint, and the changed nets are routed again.
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) * 1e-9}]
set endpoints [list [get_pins $lock_cell/D] [get_pins $lock_cell/SCD] \
  [get_pins "[plain [$next_flop getName]]/SCD"] [get_pins "[plain [$refused_flop getName]]/D"] \
  [get_pins "[plain [$out_flop getName]]/D"]]
foreach root $enable_roots {
  foreach inst [reached_registers [lindex $root 1]] {
    lappend endpoints [get_pins "[plain [$inst getName]]/D"]
  }
}

proc new_path_slacks {kind} {
  set result {}
  foreach pin $::endpoints {
    set path [lindex [find_timing_paths -to $pin -path_delay $kind -corner [expr {$kind == "min" ? "fast" : "slow"}] \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path == ""} {
      fail "no timing path to [get_full_name $pin]"
    }
    lappend result [list [get_full_name $pin] [expr {[$path slack] * 1e9}]]
  }
  return $result
}

for {set round 0} {1} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set misses {}
  foreach item [new_path_slacks min] {
    lassign $item name slack
    if {$slack * 1e-9 < $hold_margin} {
      lappend misses $name
    }
  }
  puts $report "hold round $round: [llength $misses] of [llength $endpoints] changed endpoints under the margin"
  if {[llength $misses] == 0} {
    break
  }
  if {$round == 2} {
    fail "hold still missed after two rounds of delay cells"
  }
  global_route -start_incremental
  foreach name $misses {
    regexp {^(.*)/([A-Z_]+)$} $name -> inst_name pin
    set inst [inst_of $inst_name]
    set best ""
    set best_gap 0
    foreach candidate [$block getInsts] {
      if {[regexp {^spare_i[0-9]+_delay_[0-9]+$} [$candidate getName]] && [lsearch -exact $used $candidate] < 0} {
        set gap [distance $candidate [center $inst]]
        if {$best == "" || $gap < $best_gap} {
          set best [$candidate getName]
          set best_gap $gap
        }
      }
    }
    if {$best == ""} {
      fail "no delay cell left in the pool for $name"
    }
    lassign [cut_at_pin $inst $pin hold_${round}_[llength $eco_nets]] tail old_net
    use_spare $best "hold delay in front of $name" [list A $old_net X $tail] "$name"
    puts $report "hold: $name takes $best"
  }
  route_touched eco2_hold$round
}

foreach kind {min max} {
  foreach item [new_path_slacks $kind] {
    lassign $item name slack
    puts $report [format "new path %s %-60s %8.3f ns" [expr {$kind == "min" ? "hold fast" : "setup slow"}] $name $slack]
  }
}

set antenna_nets [check_antennas]
puts $report "antenna violations after routing: $antenna_nets"
if {$antenna_nets > 0} {
  fail "$antenna_nets nets break an antenna rule after routing; a diode would be a base-layer change"
}

# ---------------------------------------------------------------- report

puts $report "spare cells used: [llength $used]"
set kinds [dict create]
foreach inst $used {
  dict incr kinds [master_of $inst]
}
dict for {master count} $kinds {
  puts $report [format "kind %-22s %3d" $master $count]
}
puts $report "nets made: [llength $eco_nets]"
puts $report "nets routed again: [llength $rerouted]"
proc nearest_pin {net point} {
  set gap ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] != $::lock} {
      set pin_gap [distance [$iterm getInst] $point]
      if {$gap == "" || $pin_gap < $gap} {
        set gap $pin_gap
      }
    }
  }
  return "[plain [$net getName]] (nearest other pin [um $gap] um)"
}
puts $report "lock: $lock_cell clock [nearest_pin $lock_clock $lock_point], reset [nearest_pin $lock_reset $lock_point],\
  scan enable [nearest_pin $lock_enable $lock_point], data bit 0 [nearest_pin $data_bit0 $lock_point]"
puts $report "scan: [plain [$previous_flop getName]] -> $lock_cell -> [plain [$next_flop getName]]"
foreach row $mapping {
  puts $report "map | [join $row { | }]"
}
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
