# ----------------------------------------------------------------------------
# report_final.tcl  Timing, routing and area of the routed design
# ----------------------------------------------------------------------------
# Run by the flow's "run" target; writes into REPORTS_DIR, names starting
# with 6_final_.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

set out $::env(REPORTS_DIR)/6_final

# ---------------------------------------------------------------- parasitics

# The kit's extraction rules, one set for both corners, handed to the timer
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# ---------------------------------------------------------------- slack by corner

set summary [open ${out}_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%-5s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %10.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# ---------------------------------------------------------------- paths

report_checks -path_delay max -corner slow -group_path_count 20 -format end > ${out}_endpoints_slow.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > ${out}_paths_slow.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > ${out}_hold_fast.txt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded > ${out}_hold_paths_fast.txt
report_clock_skew -corner slow > ${out}_clock_skew.txt
report_clock_skew -corner fast >> ${out}_clock_skew.txt
report_clock_latency -corner slow >> ${out}_clock_skew.txt
report_clock_latency -corner fast >> ${out}_clock_skew.txt

# Running best: its registers and the paths that close its one-cycle loop
set best_registers [get_cells -quiet {u_sched.u_best.*}]
puts $summary "running-best registers: [llength $best_registers]"
if { [llength $best_registers] } {
  report_checks -path_delay max -corner slow -from $best_registers -to $best_registers -group_path_count 3 -fields {slew cap fanout} > ${out}_best_loop.txt
  report_checks -path_delay max -corner slow -to $best_registers -group_path_count 20 -format end > ${out}_best_endpoints.txt
  set loop [find_timing_paths -path_delay max -corner slow -from $best_registers -to $best_registers]
  puts $summary [format "running-best loop: worst setup slack %.3f ns at the slow corner" [get_property [lindex $loop 0] slack]]
}

# Clock gate enables and the reset trees' recovery checks
set gate_paths [find_timing_paths -path_delay max -corner slow -to [get_pins -hierarchical */GATE]]
puts $summary [format "clock gate enables: worst setup slack %.3f ns at the slow corner" [get_property [lindex $gate_paths 0] slack]]
set reset_paths [find_timing_paths -path_delay max -corner slow -to [get_pins -hierarchical */RESET_B]]
puts $summary [format "reset pins: worst recovery slack %.3f ns at the slow corner" [get_property [lindex $reset_paths 0] slack]]
report_checks -path_delay max -corner slow -to [get_pins -hierarchical */RESET_B] -fields {fanout} > ${out}_recovery_slow.txt

# ---------------------------------------------------------------- limits, area, power

report_check_types -max_slew -max_capacitance -max_fanout -violators > ${out}_limits.txt
report_design_area > ${out}_area.txt
report_power -corner slow > ${out}_power_slow.txt
close $summary
