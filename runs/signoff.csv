name,figure,value
meshlet_decoder,bench_cycles,1984
meshlet_decoder,bench_gather_latency_cycles,6
meshlet_decoder,bench_gather_latency_spread_cycles,0
meshlet_decoder,bench_triangles_per_lane_clock,0.968
meshlet_decoder,cell_area_um2,10835.1
meshlet_decoder,core_area_um2,46294.4
meshlet_decoder,die_area_um2,46294.4
meshlet_decoder,excepted_endpoints,398
meshlet_decoder,exceptions,9
meshlet_decoder,hold_slack_ns,0.013857
meshlet_decoder,max_delays_ns,2.499
meshlet_decoder,period_ns,0.833
meshlet_decoder,power_mw,99.9786
meshlet_decoder,setup_slack_ns,0.017626
meshlet_decoder,synth_cells,51642
meshlet_decoder,timed_endpoints,61918
meshlet_decoder,wire_length_um,898141
meshlet_decoder_1_2,bench_cycles,1984
meshlet_decoder_1_2,bench_gather_latency_cycles,6
meshlet_decoder_1_2,bench_gather_latency_spread_cycles,0
meshlet_decoder_1_2,bench_triangles_per_lane_clock,0.968
meshlet_decoder_1_2,cell_area_um2,10825.8
meshlet_decoder_1_2,core_area_um2,46294.4
meshlet_decoder_1_2,die_area_um2,46294.4
meshlet_decoder_1_2,excepted_endpoints,4
meshlet_decoder_1_2,exceptions,7
meshlet_decoder_1_2,hold_slack_ns,0.012828
meshlet_decoder_1_2,max_delays_ns,2.664
meshlet_decoder_1_2,period_ns,0.888
meshlet_decoder_1_2,power_mw,181.121
meshlet_decoder_1_2,setup_slack_ns,0.017191
meshlet_decoder_1_2,synth_cells,51519
meshlet_decoder_1_2,timed_endpoints,61846
meshlet_decoder_1_2,wire_length_um,879422
