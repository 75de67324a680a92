name,figure,value
orthite_hdr,bench_cycles_per_tile,4289
orthite_hdr,bench_latency_cycles,3259
orthite_hdr,cell_area_um2,548467
orthite_hdr,core_area_um2,7.01854e+06
orthite_hdr,die_area_um2,7.27564e+06
orthite_hdr,excepted_endpoints,2316
orthite_hdr,exceptions,16
orthite_hdr,hold_slack_ns,0.069998
orthite_hdr,max_delays_ns,51.627
orthite_hdr,period_ns,11.627
orthite_hdr,power_mw,144.651
orthite_hdr,setup_slack_ns,0.521585
orthite_hdr,synth_cells,32592
orthite_hdr,timed_endpoints,30191
orthite_hdr,wire_length_um,2.73452e+06
orthite_hdr_compact,bench_cycles_per_tile,4289
orthite_hdr_compact,bench_latency_cycles,3259
orthite_hdr_compact,cell_area_um2,513331
orthite_hdr_compact,core_area_um2,5.85018e+06
orthite_hdr_compact,die_area_um2,6.0851e+06
orthite_hdr_compact,excepted_endpoints,2310
orthite_hdr_compact,exceptions,16
orthite_hdr_compact,hold_slack_ns,0.07416
orthite_hdr_compact,max_delays_ns,51.627
orthite_hdr_compact,period_ns,11.627
orthite_hdr_compact,power_mw,142.329
orthite_hdr_compact,setup_slack_ns,0.619216
orthite_hdr_compact,synth_cells,32456
orthite_hdr_compact,timed_endpoints,30188
orthite_hdr_compact,wire_length_um,2.55048e+06
orthite_hdr_compact_eco,bench_cycles_per_tile,4289
orthite_hdr_compact_eco,bench_latency_cycles,3259
orthite_hdr_compact_eco,cell_area_um2,513549
orthite_hdr_compact_eco,core_area_um2,5.85018e+06
orthite_hdr_compact_eco,die_area_um2,6.0851e+06
orthite_hdr_compact_eco,excepted_endpoints,2310
orthite_hdr_compact_eco,exceptions,16
orthite_hdr_compact_eco,hold_slack_ns,0.074079
orthite_hdr_compact_eco,max_delays_ns,51.111
orthite_hdr_compact_eco,period_ns,11.111
orthite_hdr_compact_eco,power_mw,146.594
orthite_hdr_compact_eco,setup_slack_ns,0.190147
orthite_hdr_compact_eco,synth_cells,32456
orthite_hdr_compact_eco,timed_endpoints,30188
orthite_hdr_compact_eco,wire_length_um,2.55048e+06
orthite_hdr_eco,bench_cycles_per_tile,4289
orthite_hdr_eco,bench_latency_cycles,3259
orthite_hdr_eco,cell_area_um2,548778
orthite_hdr_eco,core_area_um2,7.01854e+06
orthite_hdr_eco,die_area_um2,7.27564e+06
orthite_hdr_eco,excepted_endpoints,2316
orthite_hdr_eco,exceptions,16
orthite_hdr_eco,hold_slack_ns,0.070022
orthite_hdr_eco,max_delays_ns,51.111
orthite_hdr_eco,period_ns,11.111
orthite_hdr_eco,power_mw,149.03
orthite_hdr_eco,setup_slack_ns,0.206381
orthite_hdr_eco,synth_cells,32592
orthite_hdr_eco,timed_endpoints,30191
orthite_hdr_eco,wire_length_um,2.73481e+06
orthite_hdr_fix,bench_cycles_per_tile,4289
orthite_hdr_fix,bench_latency_cycles,3259
orthite_hdr_fix,cell_area_um2,548467
orthite_hdr_fix,core_area_um2,7.01854e+06
orthite_hdr_fix,die_area_um2,7.27564e+06
orthite_hdr_fix,excepted_endpoints,2316
orthite_hdr_fix,exceptions,16
orthite_hdr_fix,hold_slack_ns,0.069998
orthite_hdr_fix,max_delays_ns,51.627
orthite_hdr_fix,period_ns,11.627
orthite_hdr_fix,power_mw,144.656
orthite_hdr_fix,setup_slack_ns,0.521585
orthite_hdr_fix,synth_cells,32456
orthite_hdr_fix,timed_endpoints,30191
orthite_hdr_fix,wire_length_um,2.73903e+06
