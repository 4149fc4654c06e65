name,figure,value
sector_finder,bench_crossing_cycles,4
sector_finder,bench_latency_cycles,15
sector_finder,bench_lost_crossings,0
sector_finder,cell_area_um2,170858
sector_finder,core_area_um2,332364
sector_finder,die_area_um2,345180
sector_finder,excepted_endpoints,0
sector_finder,exceptions,3
sector_finder,hold_slack_ns,0.125426
sector_finder,period_ns,11.792
sector_finder,power_mw,10.6901
sector_finder,setup_slack_ns,0.440514
sector_finder,synth_cells,14089
sector_finder,timed_endpoints,11965
sector_finder,wire_length_um,965671
track_core,bench_crossing_cycles,4
track_core,bench_latency_cycles,15
track_core,bench_lost_crossings,0
track_core,cell_area_um2,125017
track_core,core_area_um2,6.01361e+06
track_core,die_area_um2,6.11865e+06
track_core,excepted_endpoints,532
track_core,exceptions,14
track_core,hold_slack_ns,0.070122
track_core,max_delays_ns,11.792
track_core,period_ns,47.168
track_core,power_mw,147.215
track_core,setup_slack_ns,1.35418
track_core,synth_cells,3472
track_core,timed_endpoints,17269
track_core,wire_length_um,2.03779e+06
