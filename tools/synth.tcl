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

# The layout flow's barred cells; the instantiated clock gates stay.
set_dont_use [list sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*]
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

# The flow inserts no clock gates; the ones in the RTL stay as written.
set_clock_gating -off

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
