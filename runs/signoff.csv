name,figure,value
razorbill_acq,bench_beam_latency_cycles,21
razorbill_acq,bench_metrics_per_8_cycles,32
razorbill_acq,cell_area_um2,862003
razorbill_acq,core_area_um2,2.32364e+06
razorbill_acq,die_area_um2,2.47269e+06
razorbill_acq,die_aspect_ratio,4
razorbill_acq,excepted_endpoints,780
razorbill_acq,exceptions,9
razorbill_acq,hold_slack_ns,0.079779
razorbill_acq,max_delays_ns,7.52
razorbill_acq,period_ns,7.52
razorbill_acq,power_mw,35.8709
razorbill_acq,setup_slack_ns,1.45335
razorbill_acq,synth_cells,35089
razorbill_acq,timed_endpoints,33227
razorbill_acq,wire_length_um,2.12116e+06
