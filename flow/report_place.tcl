# ----------------------------------------------------------------------------
# report_place.tcl  Timing, congestion and power of the placed design
# ----------------------------------------------------------------------------
# Run by the flow's "run" target on the result named by REPORT_STAGE
# (3_place by default); writes into REPORTS_DIR with that name in front.

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb 3_place.sdc
estimate_parasitics -placement

set out $::env(REPORTS_DIR)/$stage

# ---------------------------------------------------------------- slack by corner

set summary [open ${out}_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%-5s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %10.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# ---------------------------------------------------------------- paths

report_checks -path_delay max -corner slow -group_path_count 20 -format end > ${out}_endpoints_slow.txt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} > ${out}_paths_slow.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > ${out}_hold_fast.txt

# Running best: candidate and best registers into the best registers
set best_registers [get_cells -quiet {u_sched.u_best.*}]
puts $summary "running-best registers: [llength $best_registers]"
if { [llength $best_registers] } {
  report_checks -path_delay max -corner slow -from $best_registers -to $best_registers -group_path_count 5 -fields {slew cap fanout} > ${out}_best_loop.txt
  report_checks -path_delay max -corner slow -to $best_registers -group_path_count 20 -format end > ${out}_best_endpoints.txt
}

# ---------------------------------------------------------------- congestion

check_routability -allow_congestion -report_file ${out}_congestion.txt

# ---------------------------------------------------------------- power

report_power -corner slow > ${out}_power_slow.txt
close $summary
