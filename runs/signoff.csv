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
razorbill_acq_eco1,bench_beam_latency_cycles,21
razorbill_acq_eco1,bench_metrics_per_8_cycles,32
razorbill_acq_eco1,cell_area_um2,864231
razorbill_acq_eco1,core_area_um2,2.32364e+06
razorbill_acq_eco1,die_area_um2,2.47269e+06
razorbill_acq_eco1,die_aspect_ratio,4
razorbill_acq_eco1,excepted_endpoints,796
razorbill_acq_eco1,exceptions,9
razorbill_acq_eco1,hold_slack_ns,0.080314
razorbill_acq_eco1,max_delays_ns,7.52
razorbill_acq_eco1,period_ns,7.52
razorbill_acq_eco1,power_mw,35.9725
razorbill_acq_eco1,setup_slack_ns,1.42911
razorbill_acq_eco1,synth_cells,35165
razorbill_acq_eco1,timed_endpoints,33295
razorbill_acq_eco1,wire_length_um,2.13434e+06
razorbill_acq_eco2,bench_beam_latency_cycles,21
razorbill_acq_eco2,bench_metrics_per_8_cycles,32
razorbill_acq_eco2,cell_area_um2,879559
razorbill_acq_eco2,core_area_um2,2.32364e+06
razorbill_acq_eco2,die_area_um2,2.47269e+06
razorbill_acq_eco2,die_aspect_ratio,4
razorbill_acq_eco2,excepted_endpoints,796
razorbill_acq_eco2,exceptions,9
razorbill_acq_eco2,hold_slack_ns,0.080661
razorbill_acq_eco2,max_delays_ns,7.52
razorbill_acq_eco2,period_ns,7.52
razorbill_acq_eco2,power_mw,35.9852
razorbill_acq_eco2,setup_slack_ns,1.42604
razorbill_acq_eco2,synth_cells,35210
razorbill_acq_eco2,timed_endpoints,33300
razorbill_acq_eco2,wire_length_um,2.15251e+06
razorbill_acq_spares,bench_beam_latency_cycles,21
razorbill_acq_spares,bench_metrics_per_8_cycles,32
razorbill_acq_spares,cell_area_um2,879559
razorbill_acq_spares,core_area_um2,2.32364e+06
razorbill_acq_spares,die_area_um2,2.47269e+06
razorbill_acq_spares,die_aspect_ratio,4
razorbill_acq_spares,excepted_endpoints,796
razorbill_acq_spares,exceptions,9
razorbill_acq_spares,hold_slack_ns,0.080348
razorbill_acq_spares,max_delays_ns,7.52
razorbill_acq_spares,period_ns,7.52
razorbill_acq_spares,power_mw,35.9779
razorbill_acq_spares,setup_slack_ns,1.42671
razorbill_acq_spares,synth_cells,35165
razorbill_acq_spares,timed_endpoints,33295
razorbill_acq_spares,wire_length_um,2.14674e+06
razorbill_acq_v2,bench_beam_latency_cycles,21
razorbill_acq_v2,bench_metrics_per_8_cycles,32
razorbill_acq_v2,cell_area_um2,849480
razorbill_acq_v2,core_area_um2,2.32364e+06
razorbill_acq_v2,die_area_um2,2.47269e+06
razorbill_acq_v2,die_aspect_ratio,4
razorbill_acq_v2,excepted_endpoints,796
razorbill_acq_v2,exceptions,9
razorbill_acq_v2,hold_slack_ns,0.079206
razorbill_acq_v2,max_delays_ns,7.52
razorbill_acq_v2,period_ns,7.52
razorbill_acq_v2,power_mw,29.6349
razorbill_acq_v2,setup_slack_ns,1.41937
razorbill_acq_v2,synth_cells,33799
razorbill_acq_v2,timed_endpoints,33628
razorbill_acq_v2,wire_length_um,2.15729e+06
razorbill_acq_v3,bench_beam_latency_cycles,21
razorbill_acq_v3,bench_metrics_per_8_cycles,32
razorbill_acq_v3,cell_area_um2,857482
razorbill_acq_v3,core_area_um2,2.32364e+06
razorbill_acq_v3,die_area_um2,2.47269e+06
razorbill_acq_v3,die_aspect_ratio,4
razorbill_acq_v3,excepted_endpoints,1532
razorbill_acq_v3,exceptions,11
razorbill_acq_v3,hold_slack_ns,0.078841
razorbill_acq_v3,max_delays_ns,5.55
razorbill_acq_v3,multicycles,3
razorbill_acq_v3,period_ns,5.55
razorbill_acq_v3,power_mw,36.6457
razorbill_acq_v3,setup_slack_ns,0.024082
razorbill_acq_v3,synth_cells,34525
razorbill_acq_v3,timed_endpoints,33629
razorbill_acq_v3,wire_length_um,2.14375e+06
razorbill_acq_v4,bench_beam_latency_cycles,21
razorbill_acq_v4,bench_metrics_per_8_cycles,32
razorbill_acq_v4,cell_area_um2,855520
razorbill_acq_v4,core_area_um2,2.11926e+06
razorbill_acq_v4,die_area_um2,2.24042e+06
razorbill_acq_v4,die_aspect_ratio,2
razorbill_acq_v4,excepted_endpoints,1532
razorbill_acq_v4,exceptions,11
razorbill_acq_v4,hold_slack_ns,0.079807
razorbill_acq_v4,max_delays_ns,5.55
razorbill_acq_v4,multicycles,3
razorbill_acq_v4,period_ns,5.55
razorbill_acq_v4,power_mw,35.6105
razorbill_acq_v4,setup_slack_ns,0.262007
razorbill_acq_v4,synth_cells,34525
razorbill_acq_v4,timed_endpoints,33629
razorbill_acq_v4,wire_length_um,2.05327e+06
razorbill_acq_v5,bench_beam_latency_cycles,21
razorbill_acq_v5,bench_mbist_cycles,19802
razorbill_acq_v5,bench_mbist_end_ns,110941
razorbill_acq_v5,bench_mbist_start_ns,991
razorbill_acq_v5,bench_metrics_per_8_cycles,32
razorbill_acq_v5,cell_area_um2,921209
razorbill_acq_v5,core_area_um2,2.32364e+06
razorbill_acq_v5,die_area_um2,2.47269e+06
razorbill_acq_v5,die_aspect_ratio,4
razorbill_acq_v5,excepted_endpoints,1668
razorbill_acq_v5,exceptions,11
razorbill_acq_v5,hold_slack_ns,0.086455
razorbill_acq_v5,max_delays_ns,5.55
razorbill_acq_v5,multicycles,3
razorbill_acq_v5,period_ns,5.55
razorbill_acq_v5,power_mw,39.9791
razorbill_acq_v5,setup_slack_ns,0.138736
razorbill_acq_v5,synth_cells,37229
razorbill_acq_v5,timed_endpoints,35459
razorbill_acq_v5,wire_length_um,2.45145e+06
razorbill_acq_v6,bench_beam_latency_cycles,21
razorbill_acq_v6,bench_mbist_cycles,78941
razorbill_acq_v6,bench_mbist_end_ns,439166
razorbill_acq_v6,bench_mbist_start_ns,991
razorbill_acq_v6,bench_metrics_per_8_cycles,32
razorbill_acq_v6,cell_area_um2,866608
razorbill_acq_v6,core_area_um2,2.03345e+06
razorbill_acq_v6,die_area_um2,2.17309e+06
razorbill_acq_v6,die_aspect_ratio,3.99967
razorbill_acq_v6,excepted_endpoints,1084
razorbill_acq_v6,exceptions,11
razorbill_acq_v6,hold_slack_ns,0.084772
razorbill_acq_v6,max_delays_ns,5.55
razorbill_acq_v6,multicycles,3
razorbill_acq_v6,period_ns,5.55
razorbill_acq_v6,power_mw,36.3578
razorbill_acq_v6,setup_slack_ns,0.241308
razorbill_acq_v6,synth_cells,35039
razorbill_acq_v6,timed_endpoints,33639
razorbill_acq_v6,wire_length_um,2.32905e+06
