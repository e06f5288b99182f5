name,figure,value
vsr,bench_lanes,2
vsr,bench_pair_cycles,44013
vsr,bench_pair_iterations,8
vsr,cell_area_um2,13321.7
vsr,core_area_um2,45344.8
vsr,die_area_um2,47248.6
vsr,excepted_endpoints,370
vsr,exceptions,16
vsr,hold_slack_ns,0.014759
vsr,max_delays_ns,3.714
vsr,pair_cycle_margin,659
vsr,period_ns,0.714
vsr,power_mw,68.2548
vsr,setup_slack_ns,0.012332
vsr,synth_cells,67138
vsr,timed_endpoints,81275
vsr,wire_length_um,521696
vsr_eco1,bench_lanes,2
vsr_eco1,bench_pair_cycles,44013
vsr_eco1,bench_pair_iterations,8
vsr_eco1,cell_area_um2,13331
vsr_eco1,core_area_um2,45344.8
vsr_eco1,die_area_um2,47248.6
vsr_eco1,excepted_endpoints,368
vsr_eco1,exceptions,16
vsr_eco1,hold_slack_ns,0.013851
vsr_eco1,max_delays_ns,3.714
vsr_eco1,pair_cycle_margin,659
vsr_eco1,period_ns,0.714
vsr_eco1,power_mw,67.964
vsr_eco1,setup_slack_ns,0.009702
vsr_eco1,synth_cells,66015
vsr_eco1,timed_endpoints,81245
vsr_eco1,wire_length_um,525877
vsr_vt_recovery,bench_lanes,2
vsr_vt_recovery,bench_pair_cycles,44013
vsr_vt_recovery,bench_pair_iterations,8
vsr_vt_recovery,cell_area_um2,13321.7
vsr_vt_recovery,core_area_um2,45344.8
vsr_vt_recovery,die_area_um2,47248.6
vsr_vt_recovery,excepted_endpoints,370
vsr_vt_recovery,exceptions,16
vsr_vt_recovery,hold_slack_ns,0.014719
vsr_vt_recovery,max_delays_ns,3.714
vsr_vt_recovery,pair_cycle_margin,659
vsr_vt_recovery,period_ns,0.714
vsr_vt_recovery,power_mw,67.6279
vsr_vt_recovery,setup_slack_ns,0.010061
vsr_vt_recovery,synth_cells,67138
vsr_vt_recovery,timed_endpoints,81275
vsr_vt_recovery,wire_length_um,521696
