name,figure,value
orthite_hdr,bench_cycles_per_tile,4289
orthite_hdr,bench_latency_cycles,3259
orthite_hdr,cell_area_um2,498502
orthite_hdr,core_area_um2,7.01854e+06
orthite_hdr,die_area_um2,7.27564e+06
orthite_hdr,excepted_endpoints,2252
orthite_hdr,exceptions,16
orthite_hdr,hold_slack_ns,0.12144
orthite_hdr,max_delays_ns,51.627
orthite_hdr,period_ns,11.627
orthite_hdr,power_mw,140.073
orthite_hdr,setup_slack_ns,1.47918
orthite_hdr,synth_cells,32908
orthite_hdr,timed_endpoints,30254
orthite_hdr,wire_length_um,2.4987e+06
