name,figure,value
sector_finder,bench_crossing_cycles,4
sector_finder,bench_latency_cycles,15
sector_finder,bench_lost_crossings,0
sector_finder,cell_area_um2,177181
sector_finder,core_area_um2,332364
sector_finder,die_area_um2,345180
sector_finder,excepted_endpoints,0
sector_finder,exceptions,3
sector_finder,hold_slack_ns,0.142958
sector_finder,period_ns,11.792
sector_finder,power_mw,10.5567
sector_finder,setup_slack_ns,0.573716
sector_finder,synth_cells,14089
sector_finder,timed_endpoints,11965
sector_finder,wire_length_um,985190
