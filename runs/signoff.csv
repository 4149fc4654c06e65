name,figure,value
sector_finder,bench_crossing_cycles,4
sector_finder,bench_latency_cycles,15
sector_finder,bench_lost_crossings,0
sector_finder,cell_area_um2,172120
sector_finder,core_area_um2,332364
sector_finder,die_area_um2,345180
sector_finder,excepted_endpoints,0
sector_finder,exceptions,3
sector_finder,hold_slack_ns,0.13063
sector_finder,period_ns,11.792
sector_finder,power_mw,10.6622
sector_finder,setup_slack_ns,0.534631
sector_finder,synth_cells,14089
sector_finder,timed_endpoints,11971
sector_finder,wire_length_um,977794
track_core,bench_crossing_cycles,4
track_core,bench_latency_cycles,15
track_core,bench_lost_crossings,0
track_core,cell_area_um2,123993
track_core,core_area_um2,5.39061e+06
track_core,die_area_um2,5.48942e+06
track_core,excepted_endpoints,522
track_core,exceptions,14
track_core,hold_slack_ns,0.057211
track_core,max_delays_ns,11.792
track_core,period_ns,47.168
track_core,power_mw,147.243
track_core,setup_slack_ns,1.49159
track_core,synth_cells,3485
track_core,timed_endpoints,17288
track_core,wire_length_um,2.01351e+06
track_core_sector_off,bench_crossing_cycles,4
track_core_sector_off,bench_latency_cycles,15
track_core_sector_off,bench_lost_crossings,0
track_core_sector_off,cell_area_um2,123993
track_core_sector_off,core_area_um2,5.39061e+06
track_core_sector_off,die_area_um2,5.48942e+06
track_core_sector_off,excepted_endpoints,530
track_core_sector_off,exceptions,14
track_core_sector_off,hold_slack_ns,0.054269
track_core_sector_off,max_delays_ns,11.792
track_core_sector_off,period_ns,47.168
track_core_sector_off,power_mw,147.269
track_core_sector_off,setup_slack_ns,0.193699
track_core_sector_off,synth_cells,3486
track_core_sector_off,timed_endpoints,17300
track_core_sector_off,wire_length_um,2.02731e+06
