name,figure,value
vsr,bench_lanes,2
vsr,bench_pair_cycles,44013
vsr,bench_pair_iterations,8
vsr,cell_area_um2,13291
vsr,core_area_um2,45344.8
vsr,die_area_um2,47248.6
vsr,excepted_endpoints,364
vsr,exceptions,16
vsr,hold_slack_ns,0.01385
vsr,max_delays_ns,3.714
vsr,pair_cycle_margin,659
vsr,period_ns,0.714
vsr,power_mw,68.6557
vsr,setup_slack_ns,0.003368
vsr,synth_cells,66671
vsr,timed_endpoints,81100
vsr,wire_length_um,521696
vsr_vt_recovery,bench_lanes,2
vsr_vt_recovery,bench_pair_cycles,44013
vsr_vt_recovery,bench_pair_iterations,8
vsr_vt_recovery,cell_area_um2,13291
vsr_vt_recovery,core_area_um2,45344.8
vsr_vt_recovery,die_area_um2,47248.6
vsr_vt_recovery,excepted_endpoints,364
vsr_vt_recovery,exceptions,16
vsr_vt_recovery,hold_slack_ns,0.01385
vsr_vt_recovery,max_delays_ns,3.714
vsr_vt_recovery,pair_cycle_margin,659
vsr_vt_recovery,period_ns,0.714
vsr_vt_recovery,power_mw,67.904
vsr_vt_recovery,setup_slack_ns,0.003187
vsr_vt_recovery,synth_cells,66671
vsr_vt_recovery,timed_endpoints,81100
vsr_vt_recovery,wire_length_um,521696
