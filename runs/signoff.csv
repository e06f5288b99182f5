name,figure,value
vsr,bench_lanes,2
vsr,bench_pair_cycles,44013
vsr,bench_pair_iterations,8
vsr,cell_area_um2,13481.4
vsr,core_area_um2,45003.9
vsr,die_area_um2,46899.1
vsr,excepted_endpoints,364
vsr,exceptions,16
vsr,hold_slack_ns,0.012585
vsr,max_delays_ns,3.714
vsr,pair_cycle_margin,659
vsr,period_ns,0.714
vsr,power_mw,108.949
vsr,setup_slack_ns,0.003199
vsr,synth_cells,70121
vsr,timed_endpoints,81064
vsr_vt_recovery,bench_lanes,2
vsr_vt_recovery,bench_pair_cycles,44013
vsr_vt_recovery,bench_pair_iterations,8
vsr_vt_recovery,cell_area_um2,13498.3
vsr_vt_recovery,core_area_um2,45344.8
vsr_vt_recovery,die_area_um2,47248.6
vsr_vt_recovery,excepted_endpoints,364
vsr_vt_recovery,exceptions,16
vsr_vt_recovery,hold_slack_ns,0.015343
vsr_vt_recovery,max_delays_ns,3.714
vsr_vt_recovery,pair_cycle_margin,659
vsr_vt_recovery,period_ns,0.714
vsr_vt_recovery,power_mw,108.718
vsr_vt_recovery,setup_slack_ns,0.002746
vsr_vt_recovery,synth_cells,70121
vsr_vt_recovery,timed_endpoints,81064
vsr_vt_recovery,wire_length_um,535318
