# ----------------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of razorbill_acq
# ----------------------------------------------------------------------------

# Output folder, then parameters of the top as NAME=VALUE (SEGMENTS=8)
set out_dir    [lindex $argv 0]
set parameters [lrange $argv 1 end]
set platform   $::env(PLATFORM_DIR)
set sram_dir   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set layout_sdc $::env(LAYOUT_SDC)
set srams      {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# A release with other SRAM macros (6.0) names them in SYNTH_SRAMS.
if { [info exists ::env(SYNTH_SRAMS)] && $::env(SYNTH_SRAMS) ne "" } {
  set srams $::env(SYNTH_SRAMS)
}

# Clock gates inferred on registers with an enable (release 2.0): the fewest
# register bits behind one gate, and the registers that keep their enable
# multiplexer. Unset, no gate is inferred, as in releases 1.0 to 1.3.
set gating_bits   [expr {[info exists ::env(SYNTH_GATING_BITS)] ? $::env(SYNTH_GATING_BITS) : ""}]
set gating_except [expr {[info exists ::env(SYNTH_GATING_EXCEPT)] ? $::env(SYNTH_GATING_EXCEPT) : ""}]

file mkdir $out_dir
set_thread_count $::env(NUM_CORES)

# ---------------------------------------------------------------- libraries

# Slow corner; the macros come last, since the first file sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
source $platform/setRC.tcl

# The layout flow's barred cells; the instantiated clock gates stay. With
# inferred gating the RTL's gate cell, the one with a test enable, is free
# to be used as the inferred gate.
if { $gating_bits eq "" } {
  set_dont_use [list sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*]
} else {
  set_dont_use [list sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*]
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer sg13g2_buf_1

# ---------------------------------------------------------------- design

set rtl_files [lsort [glob rtl/*.sv]]
set read_args {}
foreach parameter $parameters {
  lappend read_args -parameter $parameter
}
read_rtl -top razorbill_acq {*}$read_args $rtl_files

# Registers keep their names and polarity, and constant or equal registers
# stay, so that the sign-off register checks and the equivalence check can
# pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Releases 1.0 to 1.3 infer no clock gates; the ones in the RTL stay as
# written. Release 2.0 turns enables into gates of the RTL's gate cell,
# whose test enable synthesis ties low; the layout flow connects it to
# scan_mode with the scan flip-flops.
if { $gating_bits eq "" } {
  set_clock_gating -off
} elseif { $gating_except eq "" } {
  set_clock_gating -cells sg13g2_slgcp_1 -min_bits $gating_bits
} else {
  set_clock_gating -cells sg13g2_slgcp_1 -min_bits $gating_bits -except $gating_except
}

read_sdc -read_dir /opt/signoff -read_dir constraints $layout_sdc

# ---------------------------------------------------------------- build

synthesize -stages $out_dir/stages

report_results
report_results                  > $out_dir/synth_results.txt
report_cell_usage -flat         > $out_dir/synth_cells.txt
report_estimate                 > $out_dir/synth_estimate.txt
report_checks -path_count 20    > $out_dir/synth_paths.txt
report_self_check               > $out_dir/synth_self_check.txt
write_register_record -flat       $out_dir/synth_registers.txt

write_netlist -flat $out_dir/razorbill_acq.v

# The equivalence check of a gated netlist reads the hints on the gated
# registers beside the stages.
if { $gating_bits ne "" } {
  write_hints $out_dir/hints
}
