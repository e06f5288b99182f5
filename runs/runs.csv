run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
synth_lanes4,b1a1061,synth,-374.7,-402917.2,,,,30585.0,96946,first synthesis count at LANES=4; working-tree vsr_top.sv; ideal clocks and fan-out wires
synth_lanes2,b1a1061,synth,-281.1,-258422.3,,,,26924.4,69990,first synthesis count at LANES=2; working-tree vsr_top.sv; ideal clocks and fan-out wires; nearer 80000
place_lanes2,8576a12,place,-8.2,-16.8,,,,12043.5,75948,slow corner func; flow SDC; before setup repair -73.8 ps; util 64.1%; SLVT 19.9%; placed netlist proved equal to the RTL
