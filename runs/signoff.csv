name,figure,value
orthite_hdr,bench_cycles_per_tile,4289
orthite_hdr,bench_latency_cycles,3259
orthite_hdr,cell_area_um2,492908
orthite_hdr,core_area_um2,7.01854e+06
orthite_hdr,die_area_um2,7.27564e+06
orthite_hdr,excepted_endpoints,2252
orthite_hdr,exceptions,16
orthite_hdr,hold_slack_ns,0.124514
orthite_hdr,max_delays_ns,51.627
orthite_hdr,period_ns,11.627
orthite_hdr,power_mw,139.932
orthite_hdr,setup_slack_ns,0.350234
orthite_hdr,synth_cells,32717
orthite_hdr,timed_endpoints,30262
orthite_hdr,wire_length_um,2.49487e+06
orthite_hdr_eco,bench_cycles_per_tile,4289
orthite_hdr_eco,bench_latency_cycles,3259
orthite_hdr_eco,cell_area_um2,492934
orthite_hdr_eco,core_area_um2,7.01854e+06
orthite_hdr_eco,die_area_um2,7.27564e+06
orthite_hdr_eco,excepted_endpoints,2252
orthite_hdr_eco,exceptions,16
orthite_hdr_eco,hold_slack_ns,0.124521
orthite_hdr_eco,max_delays_ns,51.111
orthite_hdr_eco,period_ns,11.111
orthite_hdr_eco,power_mw,144.065
orthite_hdr_eco,setup_slack_ns,-0.109305
orthite_hdr_eco,synth_cells,32717
orthite_hdr_eco,timed_endpoints,30262
orthite_hdr_eco,wire_length_um,2.49491e+06
