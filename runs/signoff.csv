name,figure,value
sector_finder,bench_crossing_cycles,4
sector_finder,bench_latency_cycles,15
sector_finder,bench_lost_crossings,0
sector_finder,cell_area_um2,173699
sector_finder,core_area_um2,332364
sector_finder,die_area_um2,345180
sector_finder,excepted_endpoints,0
sector_finder,exceptions,3
sector_finder,hold_slack_ns,0.136976
sector_finder,period_ns,11.792
sector_finder,power_mw,10.5609
sector_finder,setup_slack_ns,0.550586
sector_finder,synth_cells,14089
sector_finder,timed_endpoints,11967
sector_finder,wire_length_um,970378
track_core,bench_crossing_cycles,4
track_core,bench_latency_cycles,15
track_core,bench_lost_crossings,0
track_core,cell_area_um2,131067
track_core,core_area_um2,5.39061e+06
track_core,die_area_um2,5.48942e+06
track_core,excepted_endpoints,530
track_core,exceptions,14
track_core,hold_slack_ns,0.105483
track_core,max_delays_ns,11.792
track_core,period_ns,47.168
track_core,power_mw,147.676
track_core,setup_slack_ns,0.911933
track_core,synth_cells,3530
track_core,timed_endpoints,17388
track_core,wire_length_um,2.07027e+06
