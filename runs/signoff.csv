name,figure,value
vsr,cell_area_um2,13481.4
vsr,core_area_um2,45003.9
vsr,die_area_um2,46899.1
vsr,hold_slack_ns,-0.069619
vsr,period_ns,0.714
vsr,power_mw,108.949
vsr,setup_slack_ns,0.002597
vsr,synth_cells,66830
