name,figure,value
meshlet_decoder,bench_cycles,1984
meshlet_decoder,bench_gather_latency_cycles,6
meshlet_decoder,bench_gather_latency_spread_cycles,0
meshlet_decoder,bench_triangles_per_lane_clock,0.968
meshlet_decoder,cell_area_um2,10825.8
meshlet_decoder,core_area_um2,46294.4
meshlet_decoder,die_area_um2,46294.4
meshlet_decoder,excepted_endpoints,4
meshlet_decoder,exceptions,7
meshlet_decoder,hold_slack_ns,0.012643
meshlet_decoder,max_delays_ns,2.664
meshlet_decoder,period_ns,0.888
meshlet_decoder,power_mw,181.114
meshlet_decoder,setup_slack_ns,0.017019
meshlet_decoder,synth_cells,51484
meshlet_decoder,timed_endpoints,61846
meshlet_decoder,wire_length_um,879033
