run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
synth_lanes4,b1a1061,synth,-374.7,-402917.2,,,,30585.0,96946,first synthesis count at LANES=4; working-tree vsr_top.sv; ideal clocks and fan-out wires
synth_lanes2,b1a1061,synth,-281.1,-258422.3,,,,26924.4,69990,first synthesis count at LANES=2; working-tree vsr_top.sv; ideal clocks and fan-out wires; nearer 80000
place_lanes2,8576a12,place,-8.2,-16.8,,,,12043.5,75948,slow corner func; flow SDC; before setup repair -73.8 ps; util 64.1%; SLVT 19.9%; placed netlist proved equal to the RTL
route_a,850d188,route,-38.6,-8106.9,10.1,0,0,12810.2,81594,global-route estimates after repair (extraction not read back); first try stopped at fill (no LVT filler) and the rerun completed; SRAM clock candidates 30; hold margin 10; SLVT 27.2%; working tree had uncommitted flow files (scan_stitch cts route)
route_b,3d36753,route,-10.9,-2041.3,-4.9,0,0,12867.3,84094,extracted; SRAM clock candidates 60; hold margin 10; hold miss on scan_in[6] at fast; insertion 357.4 ps spread 49.3 ps; SLVT 27.1%; working tree had uncommitted flow files
route_c,3d36753,route,-12.8,-2386.4,12.2,0,0,,92234,extracted; hold margin 20 and repair on extracted wires with SLVT barred; SLVT 24.7%; util 67.9%; working tree had uncommitted flow files
route_d,3d36753,route,-20.1,-1362.6,8.8,0,0,13481.4,91471,extracted; trunk rule given after the tree; 21 scan_en registers (flow SDC only) and one real at -0.1 ps; working tree had uncommitted flow files
route_e,3d36753,route,-16.3,-3660.8,9.2,0,0,13306.7,,extracted; all clock nets above the leaves on M6-M7; 29 real registers missed (worst -12.8 ps); reverted; working tree had uncommitted flow files
route_f,3d36753,route,-20.1,-1362.6,8.8,0,0,13481.4,91471,extracted slow setup and fast hold; CTS -81.8/-26955.2 (estimates); global route -65.6 before and -38.3 after repair; insertion 357.4 ps; register and SRAM spread 48.1 ps; SLVT 25.7/21.7/24.5% at place/cts/route; util 67.8%; scan chains 961-962; working tree had uncommitted flow files
signoff_first,a3f5e25,signoff,2.6,0,-69.6,0,1,13481,91471,whole sign-off run: FAIL with 23 checks passing; setup func SS +2.6 ps; hold shift SS -69.6 ps on 3 scan links; IR 3.74% VDD 4.42% VSS; 1 DRC marker in 98 of 486 windows; 21 ports without buffer; power 109 mW
close_a,78f8a47,route,-13.5,-890.4,19.4,0,0,13405.9,89645,every input buffered at placement; signals routed from M2; first power grid; all 31 failing registers are scan_en into clk_reg under the flow constraints; working tree had uncommitted flow files
close_b,78f8a47,route,3.5,0.0,17.3,0,55124,13347.9,89155,M9 straps 0.46 um at 1.2 um and M8 0.40 um (0.48 over the banks); scan_en setup into clk_reg false in the flow constraints; 55124 V8 cut spacing markers where four-column M8-M9 arrays stood beside the rail stacks' cuts; working tree had uncommitted flow files
close_c,78f8a47,route,3.5,0.0,17.3,0,0,13347.9,89155,M8-M9 arrays kept to three by three cuts; insertion 343.9 ps and spread 30.0 ps at slow; SLVT 23.4%; util 67.5%; working tree had uncommitted flow files
close_c,78f8a47,eco,3.8,0.0,17.3,0,0,13361.9,89340,"ECO on the routed database in func and shift at both corners with sign-off's constraints; setup func SS 3.8 ps; hold worst over four scenes 17.3 ps (shift SS -46.7 before); 185 hold buffers; sign-off --only runs on it: setup func SS +12.5 ps, hold shift SS +39.2 TT +25.1 FF +15.7 ps, port buffers pass, IR 3.20% VDD 3.88% VSS, no DRC marker beyond stock rules in 98 of 486 windows, routing and LVS pass; working tree had uncommitted flow files"
vt_recovery_a,78f8a47,vt_recovery,2.1,0,-72.0,,,13481.4,91471,Vt recovery on route_f with registers swapped too; sign-off slack SS setup and shift SS hold; RVT/LVT/SLVT 74.2/17.1/8.7%; leakage TT 1.667 mW (1.829 before); shift hold 2.4 ps worse by a moved port reference; working tree had uncommitted flow files
vt_recovery_b,78f8a47,vt_recovery,2.1,0,-69.6,,,13481.4,91471,Vt recovery with cells on clock nets kept; sign-off func SS setup 2.1 ps and hold func FF 11.8 ps; shift hold as before; RVT/LVT/SLVT 73.7/17.0/9.3%; leakage TT 1.690 mW; 21044 cells changed; frozen and lvs pass; working tree had uncommitted flow files
vt_recovery_c,78f8a47,vt_recovery,-0.15,-0.2,,,,13481.4,91471,restoring around paths under 5 ps took 546 cells back and the stage stopped on its own check (flow session func SS -0.15 ps against -0.06 before); not taken; working tree had uncommitted flow files
vt_recovery_d,7fecf5e,vt_recovery,2.7,0,46.1,,,,92191,Vt recovery on the closing ECO database of flow_g; sign-off func SS setup 2.7 ps (3.2 before) and every hold met; RVT/LVT/SLVT 74.9/16.7/8.4%; leakage TT 1.678 mW; 21229 cells changed; frozen slack power pass; working tree had uncommitted flow files
flow_g,7fecf5e,eco,8.9,0.0,17.1,0,0,13498.3,92191,first flow on the netlist with the pair mark (70121 cells synthesized); route setup 4.5 ps and hold 20.1 ps; ECO 0 ends left short; insertion 366.6 ps and skew 53.6 ps by the own check; SLVT 20.2/23.0% placed/ECO; util 67.3%; core 265.73 x 170.64 um
signoff_second,7fecf5e,signoff,3.2,0,12.6,0,0,13498.3,92191,whole sign-off run: FAIL with 27 checks passing; failed record (figures not yet recorded after the RTL change); open IR 3.29% VDD 4.19% VSS; setup func SS +3.2 ps; hold shift FF +12.6 ps; DRC clean in 101 of 504 windows; power 109.5 mW; leakage 1.80 mW
vt_recovery_signoff,f47328e,vt_recovery,2.7,0,15.3,0,0,13498.3,92191,"Vt recovery on the flow_g ECO database; whole sign-off of the level: OPEN with 28 checks passing, only IR open (3.28% VDD 4.16% VSS); 21229 cells resized; RVT/LVT/SLVT 74.9/16.7/8.4%; leakage TT 1.678 mW (1.801 closed)"
t1a,c278370,cts,,,,,,,,bank clock gates in the RTL with the clock script unchanged; every gate drove nothing because the script hung the macro pins on the free tree; sign-off run stopped; working tree had uncommitted flow files
t1b,c278370,cts,,,,,,,,gates taken off the clock before the tree and tapped after it at ICGx1; banks clocked at 447 to 470 ps against a register mean of 327 ps; stopped at the clock tree; working tree had uncommitted flow files
t1d,c278370,eco,-0.2,-0.2,16.4,0,0,,88710,gates at ICGx4 beside each bank's clock pin; ECO left the s_vol_tuser to s_vol_tready feedthrough at -0.2 ps with SLVT allowed and with a lighter area weight in its setup repair (both taken out again); sign-off --only: setup func SS +9.2 ps; hold shift FF +10.3 ps; equiv pass; power 68.7 mW; IR 1.67% VDD 1.54% VSS; working tree had uncommitted flow files
t1e,147f5bb,eco,1.7,0.0,16.2,0,0,,,ECO reads its wires and defines its scenes before each mode's SDC; feedthrough +7.8 ps on the routed database (+1.3 before); ECO ends at +1.7 ps setup (m_blend_tready) and +16.2 ps hold; Vt recovery on it: RVT/LVT/SLVT 74.0/16.9/9.1%; leakage TT 1.677 mW in the flow's report; recovered netlist equivalent to the RTL
signoff_closing,e00423b,signoff,3.4,0,13.9,0,0,13291.0,88589,make signoff SIGNOFF_FLAGS=--record from a clean checkout of e00423b with build/ linked to an empty folder; vsr SIGNOFF PASS (28 passed); setup func SS +3.4 ps (m_blend_tready to u_blender.fill); hold FF +13.9 ps; IR 1.67% VDD 1.54% VSS; power 68.7 mW; leakage TT 1.803 mW; 66671 cells synthesized; util 66.9%
vt_recovery_closing,e00423b,vt_recovery,3.2,0,13.9,0,0,13291.0,88589,"same make signoff; vsr_vt_recovery SIGNOFF PASS (29 passed, frozen included); 19111 cells resized, none moved; RVT/LVT/SLVT 74.0/16.9/9.1% of cells and 71.4/18.0/10.6% of area; leakage TT 1.684 mW (standard cells 0.137 mW, SRAMs 1.547 mW); IR 1.66% VDD 1.53% VSS"
signoff_release,ddae562,signoff,3.4,0,13.9,0,0,13291.0,88589,release run: make signoff SIGNOFF_FLAGS=--release from a clean checkout of ddae562 with build/ linked to an empty folder; vsr SIGNOFF PASS (29 passed with record); setup func SS +3.4 ps (m_blend_tready to u_blender.fill); hold FF +13.9 ps; IR 1.67% VDD 1.54% VSS; power 68.7 mW; leakage TT 1.803 mW (standard cells 0.257 mW; SRAMs 1.547 mW); 66671 cells synthesized; util 66.9%; figures equal to signoff_closing
vt_recovery_release,ddae562,vt_recovery,3.2,0,13.9,0,0,13291.0,88589,same release make signoff; vsr_vt_recovery SIGNOFF PASS (30 passed with frozen and record); 19111 cells resized none moved; RVT/LVT/SLVT 74.0/16.9/9.1% of cells and 71.4/18.0/10.6% of area; leakage TT 1.684 mW (standard cells 0.137 mW; SRAMs 1.547 mW); IR 1.66% VDD 1.53% VSS; power 67.9 mW
eco1_signoff,b060b03,eco1,1.6,0,15.7,0,0,13331.4,88935,"signoff run signoff/vsr_eco1.toml --record on the build of b060b03; SIGNOFF FAIL so far: equiv, rtl and gatesim (test=lost_mark on the ECO netlist) fail at u_loader.state[0] (a reused net agrees with the new cone only on random values); slack 36/36, frozen 7/7, LVS, IR, coverage, bench, electrical pass; gatesim, mutants, DRC, routing, goals and record not ended when recorded; 384 cells added, 36 removed, 0 moved; RVT/LVT/SLVT 74.0/16.9/9.1%; leakage TT 1.685 mW; wns and hold are the flow's own"
eco1_second,96fc6ce,eco1,9.7,0,13.9,0,0,13331.0,88930,"signoff run signoff/vsr_eco1.toml -j 4 --record on the build of 96fc6ce (second ECO database: every reused net proved; 129 start cells to SLVT in place); SIGNOFF FAIL: rtl and gatesim only on stale pending rows (nothing failed under them), equiv open with 83 multiplier registers undecided; 26 checks passed; 377 cells added, 36 removed, 0 moved, 129 resized, 738 nets rerouted; RVT/LVT/SLVT 74.0/16.8/9.2%; leakage TT 1.686 mW; IR 1.66% VDD 1.53% VSS; mutants 29/30 (18/20 control)"
eco1_equiv,96fc6ce,eco1,,,,,,,,"signoff run --only equiv with patience = 8 on the same build; 8 registers undecided (u_search.term_sq_lh[11] to [18]), none differs; 1852 s"
eco1_m100,f53c688,eco1,,,,,,,,"signoff run signoff/vsr_eco1.toml --only design,bench,coverage,mutants on a patched copy with the new lost-mark case (committed as f53c688); bench 16 of 16; coverage 99.8% lines 98.9% branches; mutants 29 of 30, control 19 of 20; mutant 100 caught by test=lost_mark; survivors 26 and 102"
eco1_views_faults,96fc6ce,views,,,,,,,,"make check-views-faults on the ECO views of the build of 96fc6ce: each of eight damaged copies rejected"
eco1_views_inputs,96fc6ce,views,,,,,,,,"make check-views-inputs on the ECO views of the build of 96fc6ce: 408 input setup tables of the SS model against the layout tool's timer at zero slews; only m_blend_tready rising optimistic (model -10.97 ps, timer -7.39 ps); resets under set_max_delay left out"
eco1_netlist,d2baf33,eco1,,,,,,,66891,"make eco1-netlist: cone plan of the ECO copy's synthesis against the released synthesis netlist (17 changed sinks, 29 new registers, 214 gates copied, 35 left without load, 46 of 46 rewired sinks proved), applied to it: 66683 cells to 66891; two damaged plans (a removed cell that does not exist, a copied cell's input left open) each stop the script with an error and no netlist"
eco1_equiv_patched,d2baf33,eco1,,,,,,,,"signoff run signoff/vsr_eco1.toml --only equiv with files.synth the patched released netlist, on the ECO layout of the same build: equiv 6 of 6 in 86 s, with the configuration's patience 8 of that time (with the ECO copy's synthesis as files.synth the same patience left 8 of 15427 registers undecided, run eco1_equiv); the release run judges it at the default time-outs"
release11_vsr,b079136,signoff,3.4,0,13.9,0,0,13291.0,88589,"release run of 1.1: make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 from a clean checkout of b079136 with build/ linked to an empty folder; vsr SIGNOFF PASS with --release (29 passed, record 19 of 19); own floorplan, clock, route, Vt mix, xcheck, bank-clock and scan-sim checks pass; figures equal the release run of 1.0"
release11_vt_recovery,b079136,vt_recovery,3.2,0,13.9,0,0,13291.0,88589,"same release make signoff; vsr_vt_recovery SIGNOFF PASS with --release (30 passed with frozen and record); 19111 cells resized none moved; RVT/LVT/SLVT 74.0/16.9/9.1% of cells; TT leakage 1.684 mW"
release11_eco1,b079136,eco1,9.7,0,13.9,0,0,13331.0,88930,"same release make signoff; vsr_eco1 SIGNOFF PASS with --release (30 passed: equiv 6 of 6 against the released synthesis with the change applied, rtl, frozen 7 of 7, goals 8 of 8, record 19 of 19); own eco1 xcheck, bank-clock (10 tests), scan-sim, Vt mix (RVT 74.0%, SLVT 9.2%) and chain checks pass; 377 added 36 removed 0 moved 129 resized 738 nets rerouted; TT leakage 1.686 mW; mutants 29/30, control 19/20"
mend_bench,4526ae0,bench,,,,,,,,"make bench (signoff --only lock,design,bench,coverage,mutants) on the mended RTL: 12 runs pass; lines 99.81%, branches 98.93%; mutants 29 of 30, 19 of 20 control, survivors 26 and 102 in u_gather; a first try with the two new tests as runs of their own failed design on bench/runs 14 (at most 12)"
mend_layout,b163e34,eco,9.3,0,15.2,0,0,13321.7,88913,"layout made anew from the mended RTL (make vt-recovery, 8 threads): synthesis 67150 cells; closing ECO func SS setup +9.3 ps, hold +15.2 ps (flow); own route, clock (337.4/41.4 ps), chain (963-964 flops), Vt mix (SLVT 21.8%) and scan shift checks pass"
mend_vt10,5036274,vt_recovery,7.4,0,16.5,0,0,13321.7,88913,"Vt recovery at a setup margin of 10 ps: 20657 cells changed, RVT/LVT/SLVT 74.9/17.3/7.8%, TT leakage 1.669 mW (flow); own checks pass; first try stopped at the new route report, ROUTER_REPORT unset because make had read mk/vt_recovery.mk before the edit"
rec_vsr,5036274,signoff,12.3,0,14.8,,,13321.7,88913,"signoff run signoff/vsr.toml --only size,placement,parasitics,slack,power,constrained,exceptions --record: 7 passed; power 68.25 mW, leakage 1.805 mW"
rec_vt,5036274,signoff,-1.4,-2.4,,,,13321.7,88913,"same --only run on the recovery at 10 ps: slack failed, s_vol_tlast to u_loader.segment_beats[4] -1.4 ps at SS (flow +12.5 ps); stopped before its record was written"
pre_vsr,5036274,signoff,,,,,,,,"signoff run signoff/vsr.toml --only crossings,structure,clocks,electrical,sdc,corners,macros,grid: structure failed on the allow entry reg_wdata[11], which STATUS bit 11 now reads; the rest passed; structure passed after the fix (run pre_structure)"
mend_vt20,87ad72b,vt_recovery,9.2,0,15.8,0,0,13321.7,88913,"Vt recovery at a setup margin of 20 ps: 18557 cells changed, RVT/LVT/SLVT 73.7/16.9/9.4%, TT leakage 1.681 mW (flow); own Vt mix, route, clock, chain and scan shift checks pass"
rec_vt2,87ad72b,signoff,10.1,0,14.7,,,13321.7,88913,"signoff run signoff/vsr_vt_recovery.toml --only size,placement,parasitics,slack,power,constrained,exceptions --record: 7 passed, setup +10.1 ps at SS; power 67.63 mW, leakage 1.688 mW"
views_mend,96a15de,views,,,,,,,,"make views, check-views with VIEWS_SIGNOFF_RUN=rec_vt2, check-views-inputs, check-views-faults on the recovered database: LEF, netlist, GDS, SDC pass; Liberty fails on m_blend_tready fall (SS 6.2 ps, FF 4.5 ps optimistic, full adder CON to SN arc); inputs first failed also on s_vol_tuser fall at the output port s_vol_tready, then 1 failure of 408 once ends inside the block are taken (d5a0139); 8 of 8 damaged copies rejected"
release12_vsr,96a15de,signoff,12.3,0,14.8,0,0,13321.7,88913,"release run of 1.2: make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 from a clean checkout of 96a15de with build/ linked to an empty folder (10:38 to 12:36 UTC); vsr SIGNOFF PASS with --release (29 passed, record 19 of 19); own floorplan, chain, clock (337.4/41.4 ps), route, Vt mix, xcheck, bank-clock (10 tests) and scan-sim checks pass; IR 1.66/1.53%; power 68.25 mW, leakage 1.805 mW; closed DEF equal to the working build's"
release12_vt_recovery,96a15de,vt_recovery,10.1,0,14.7,0,0,13321.7,88913,"same release make signoff; vsr_vt_recovery SIGNOFF PASS with --release (30 passed: frozen 24 of 24, goals 5 of 5 with leakage 1.688 mW at most 1.75, record 19 of 19); own Vt mix (RVT 73.7%, SLVT 9.4%), route, clock, chain and scan-sim checks pass; 18557 cells changed flavour, none moved; IR 1.65/1.52%; power 67.63 mW"
views_release12,96a15de,views,,,,,,,,"make views and make check-views in the release run's folder after the run, against its sign-off netlist and parasitics: the same views and the same result as views_mend (LEF, netlist, GDS, SDC pass; Liberty fails on m_blend_tready fall, SS 6.2 ps, FF 4.5 ps optimistic)"
ci_eaa8a8b,eaa8a8b,ci,,,,,,,,".ci/run in a clean clone of eaa8a8b with HOME set to an empty folder and build/ linked to an empty folder: ci: 21 passed, 0 failed, 29 min; 1767 s from the start of .ci/run, package installation included"
