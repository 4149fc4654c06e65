name,figure,value
sector_finder,bench_crossing_cycles,4
sector_finder,bench_latency_cycles,15
sector_finder,bench_lost_crossings,0
sector_finder,cell_area_um2,172880
sector_finder,core_area_um2,332364
sector_finder,die_area_um2,345180
sector_finder,excepted_endpoints,0
sector_finder,exceptions,3
sector_finder,hold_slack_ns,0.122153
sector_finder,period_ns,11.792
sector_finder,power_mw,7.93756
sector_finder,setup_slack_ns,0.413951
sector_finder,synth_cells,14046
sector_finder,timed_endpoints,11415
sector_finder,wire_length_um,966851
track_core,bench_crossing_cycles,4
track_core,bench_latency_cycles,15
track_core,bench_lost_crossings,0
track_core,cell_area_um2,126660
track_core,core_area_um2,5.39061e+06
track_core,die_area_um2,5.48942e+06
track_core,excepted_endpoints,540
track_core,exceptions,14
track_core,hold_slack_ns,0.084145
track_core,max_delays_ns,11.792
track_core,period_ns,47.168
track_core,power_mw,137.272
track_core,setup_slack_ns,0.318616
track_core,synth_cells,3528
track_core,timed_endpoints,17393
track_core,wire_length_um,2.04544e+06
