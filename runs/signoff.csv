name,figure,value
indore_vfe,bench_pass2_latency_cycles,14
indore_vfe,bench_pass2_latency_min_cycles,14
indore_vfe,bench_tile_cycles,21528
indore_vfe,cell_area_um2,6327.52
indore_vfe,core_area_um2,22658
indore_vfe,die_area_um2,24003.6
indore_vfe,excepted_endpoints,11232
indore_vfe,exceptions,13
indore_vfe,hold_slack_ns,0.012467
indore_vfe,max_delays_ns,0.938
indore_vfe,pass2_latency_point_spread,0
indore_vfe,pass2_latency_spread,0
indore_vfe,period_ns,0.938
indore_vfe,power_mw,55.202
indore_vfe,setup_slack_ns,0.028241
indore_vfe,synth_cells,37212
indore_vfe,timed_endpoints,41288
indore_vfe,wire_length_um,302809
