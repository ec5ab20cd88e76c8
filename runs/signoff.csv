name,figure,value
indore_vfe,bench_pass2_latency_cycles,14
indore_vfe,bench_pass2_latency_min_cycles,14
indore_vfe,bench_tile_cycles,21528
indore_vfe,cell_area_um2,6479.6
indore_vfe,core_area_um2,22658
indore_vfe,die_area_um2,24003.6
indore_vfe,excepted_endpoints,11240
indore_vfe,exceptions,13
indore_vfe,hold_slack_ns,0.011904
indore_vfe,max_delays_ns,0.938
indore_vfe,pass2_latency_point_spread,0
indore_vfe,pass2_latency_spread,0
indore_vfe,period_ns,0.938
indore_vfe,power_mw,55.2668
indore_vfe,setup_slack_ns,0.124283
indore_vfe,synth_cells,37311
indore_vfe,timed_endpoints,40128
indore_vfe,wire_length_um,300037
indore_vfe_1200,bench_pass2_latency_cycles,14
indore_vfe_1200,bench_pass2_latency_min_cycles,14
indore_vfe_1200,bench_tile_cycles,21528
indore_vfe_1200,cell_area_um2,6479.6
indore_vfe_1200,core_area_um2,22658
indore_vfe_1200,die_area_um2,24003.6
indore_vfe_1200,excepted_endpoints,11240
indore_vfe_1200,exceptions,13
indore_vfe_1200,hold_slack_ns,0.011904
indore_vfe_1200,max_delays_ns,0.833
indore_vfe_1200,pass2_latency_point_spread,0
indore_vfe_1200,pass2_latency_spread,0
indore_vfe_1200,period_ns,0.833
indore_vfe_1200,power_mw,61.9959
indore_vfe_1200,setup_slack_ns,0.019283
indore_vfe_1200,synth_cells,37311
indore_vfe_1200,timed_endpoints,40128
indore_vfe_1200,wire_length_um,300037
indore_vfe_1200_eco,bench_pass2_latency_cycles,14
indore_vfe_1200_eco,bench_pass2_latency_min_cycles,14
indore_vfe_1200_eco,bench_tile_cycles,21528
indore_vfe_1200_eco,cell_area_um2,6479.6
indore_vfe_1200_eco,core_area_um2,22658
indore_vfe_1200_eco,die_area_um2,24003.6
indore_vfe_1200_eco,excepted_endpoints,11240
indore_vfe_1200_eco,exceptions,13
indore_vfe_1200_eco,hold_slack_ns,0.011904
indore_vfe_1200_eco,max_delays_ns,0.833
indore_vfe_1200_eco,pass2_latency_point_spread,0
indore_vfe_1200_eco,pass2_latency_spread,0
indore_vfe_1200_eco,period_ns,0.833
indore_vfe_1200_eco,power_mw,61.9966
indore_vfe_1200_eco,setup_slack_ns,0.019282
indore_vfe_1200_eco,synth_cells,37375
indore_vfe_1200_eco,timed_endpoints,40128
indore_vfe_1200_eco,wire_length_um,300378
indore_vfe_1200_irq_test,bench_pass2_latency_cycles,14
indore_vfe_1200_irq_test,bench_pass2_latency_min_cycles,14
indore_vfe_1200_irq_test,bench_tile_cycles,21528
indore_vfe_1200_irq_test,cell_area_um2,6479.6
indore_vfe_1200_irq_test,core_area_um2,22658
indore_vfe_1200_irq_test,die_area_um2,24003.6
indore_vfe_1200_irq_test,excepted_endpoints,11242
indore_vfe_1200_irq_test,exceptions,13
indore_vfe_1200_irq_test,hold_slack_ns,0.011904
indore_vfe_1200_irq_test,max_delays_ns,0.833
indore_vfe_1200_irq_test,pass2_latency_point_spread,0
indore_vfe_1200_irq_test,pass2_latency_spread,0
indore_vfe_1200_irq_test,period_ns,0.833
indore_vfe_1200_irq_test,power_mw,61.998
indore_vfe_1200_irq_test,setup_slack_ns,0.019283
indore_vfe_1200_irq_test,synth_cells,37762
indore_vfe_1200_irq_test,timed_endpoints,40133
indore_vfe_1200_irq_test,wire_length_um,300727
indore_vfe_1200_mem64,bench_pass2_latency_cycles,14
indore_vfe_1200_mem64,bench_pass2_latency_min_cycles,14
indore_vfe_1200_mem64,bench_tile_cycles,21528
indore_vfe_1200_mem64,cell_area_um2,6647.75
indore_vfe_1200_mem64,core_area_um2,22658
indore_vfe_1200_mem64,die_area_um2,24003.6
indore_vfe_1200_mem64,excepted_endpoints,11240
indore_vfe_1200_mem64,exceptions,13
indore_vfe_1200_mem64,hold_slack_ns,0.012204
indore_vfe_1200_mem64,max_delays_ns,0.833
indore_vfe_1200_mem64,pass2_latency_point_spread,0
indore_vfe_1200_mem64,pass2_latency_spread,0
indore_vfe_1200_mem64,period_ns,0.833
indore_vfe_1200_mem64,power_mw,75.8422
indore_vfe_1200_mem64,setup_slack_ns,0.021714
indore_vfe_1200_mem64,synth_cells,37305
indore_vfe_1200_mem64,timed_endpoints,40208
indore_vfe_1200_mem64,wire_length_um,304932
indore_vfe_1200_tall,bench_pass2_latency_cycles,14
indore_vfe_1200_tall,bench_pass2_latency_min_cycles,14
indore_vfe_1200_tall,bench_tile_cycles,21528
indore_vfe_1200_tall,cell_area_um2,6728.42
indore_vfe_1200_tall,core_area_um2,22638.1
indore_vfe_1200_tall,die_area_um2,23982.9
indore_vfe_1200_tall,excepted_endpoints,11240
indore_vfe_1200_tall,exceptions,13
indore_vfe_1200_tall,hold_slack_ns,0.012098
indore_vfe_1200_tall,max_delays_ns,0.833
indore_vfe_1200_tall,pass2_latency_point_spread,0
indore_vfe_1200_tall,pass2_latency_spread,0
indore_vfe_1200_tall,period_ns,0.833
indore_vfe_1200_tall,power_mw,62.8209
indore_vfe_1200_tall,setup_slack_ns,0.02075
indore_vfe_1200_tall,synth_cells,37281
indore_vfe_1200_tall,timed_endpoints,40128
indore_vfe_1200_tall,wire_length_um,308392
indore_vfe_eco,bench_pass2_latency_cycles,14
indore_vfe_eco,bench_pass2_latency_min_cycles,14
indore_vfe_eco,bench_tile_cycles,21528
indore_vfe_eco,cell_area_um2,6479.6
indore_vfe_eco,core_area_um2,22658
indore_vfe_eco,die_area_um2,24003.6
indore_vfe_eco,excepted_endpoints,11240
indore_vfe_eco,exceptions,13
indore_vfe_eco,hold_slack_ns,0.011904
indore_vfe_eco,max_delays_ns,0.938
indore_vfe_eco,pass2_latency_point_spread,0
indore_vfe_eco,pass2_latency_spread,0
indore_vfe_eco,period_ns,0.938
indore_vfe_eco,power_mw,55.2675
indore_vfe_eco,setup_slack_ns,0.124282
indore_vfe_eco,synth_cells,37375
indore_vfe_eco,timed_endpoints,40128
indore_vfe_eco,wire_length_um,300378
indore_vfe_irq_test,bench_pass2_latency_cycles,14
indore_vfe_irq_test,bench_pass2_latency_min_cycles,14
indore_vfe_irq_test,bench_tile_cycles,21528
indore_vfe_irq_test,cell_area_um2,6479.6
indore_vfe_irq_test,core_area_um2,22658
indore_vfe_irq_test,die_area_um2,24003.6
indore_vfe_irq_test,excepted_endpoints,11242
indore_vfe_irq_test,exceptions,13
indore_vfe_irq_test,hold_slack_ns,0.011904
indore_vfe_irq_test,max_delays_ns,0.938
indore_vfe_irq_test,pass2_latency_point_spread,0
indore_vfe_irq_test,pass2_latency_spread,0
indore_vfe_irq_test,period_ns,0.938
indore_vfe_irq_test,power_mw,55.2688
indore_vfe_irq_test,setup_slack_ns,0.124283
indore_vfe_irq_test,synth_cells,37762
indore_vfe_irq_test,timed_endpoints,40133
indore_vfe_irq_test,wire_length_um,300727
indore_vfe_mem64,bench_pass2_latency_cycles,14
indore_vfe_mem64,bench_pass2_latency_min_cycles,14
indore_vfe_mem64,bench_tile_cycles,21528
indore_vfe_mem64,cell_area_um2,6647.75
indore_vfe_mem64,core_area_um2,22658
indore_vfe_mem64,die_area_um2,24003.6
indore_vfe_mem64,excepted_endpoints,11240
indore_vfe_mem64,exceptions,13
indore_vfe_mem64,hold_slack_ns,0.012204
indore_vfe_mem64,max_delays_ns,0.938
indore_vfe_mem64,pass2_latency_point_spread,0
indore_vfe_mem64,pass2_latency_spread,0
indore_vfe_mem64,period_ns,0.938
indore_vfe_mem64,power_mw,67.6346
indore_vfe_mem64,setup_slack_ns,0.114651
indore_vfe_mem64,synth_cells,37305
indore_vfe_mem64,timed_endpoints,40208
indore_vfe_mem64,wire_length_um,304932
indore_vfe_tall,bench_pass2_latency_cycles,14
indore_vfe_tall,bench_pass2_latency_min_cycles,14
indore_vfe_tall,bench_tile_cycles,21528
indore_vfe_tall,cell_area_um2,6728.42
indore_vfe_tall,core_area_um2,22638.1
indore_vfe_tall,die_area_um2,23982.9
indore_vfe_tall,excepted_endpoints,11240
indore_vfe_tall,exceptions,13
indore_vfe_tall,hold_slack_ns,0.012098
indore_vfe_tall,max_delays_ns,0.938
indore_vfe_tall,pass2_latency_point_spread,0
indore_vfe_tall,pass2_latency_spread,0
indore_vfe_tall,period_ns,0.938
indore_vfe_tall,power_mw,56.0036
indore_vfe_tall,setup_slack_ns,0.086641
indore_vfe_tall,synth_cells,37281
indore_vfe_tall,timed_endpoints,40128
indore_vfe_tall,wire_length_um,308392
