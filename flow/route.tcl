source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# global routing
# The route stops here with an error on any overflow, so that detailed
# routing starts only from a clean global route.
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing
file rename -force $stage_dir/timing.rpt $stage_dir/timing_global_route.rpt

# repair on the global routes
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing
file rename -force $stage_dir/timing.rpt $stage_dir/timing_repaired.rpt
report_vt_mix $stage_dir/vt_mix_global_route.rpt

# detailed routing
detailed_route -output_drc $stage_dir/drc.rpt

# repair on the extracted wires
# The repair at global routing leaves SLVT close to its ceiling of 28%, so
# this pass may not choose it. The router in use repairs routed timing in its
# hook.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
run_hook route_repair

# fill
filler_placement $FILL_CELLS
global_connect
check_placement

report_vt_mix $stage_dir/vt_mix.rpt
report_utilization $stage_dir/utilization.rpt
save_stage

# timing on the extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$top.spef
read_spef $stage_dir/$top.spef
report_stage_timing
report_clock_skew -digits 1 > $stage_dir/skew.rpt
report_clock_latency -scene slow -digits 1 > $stage_dir/latency.rpt
report_clock_latency -scene fast -digits 1 >> $stage_dir/latency.rpt
report_clock_arrivals clk_core slow $stage_dir/clock_arrivals.tsv
report_checks -path_delay max -scene slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -format full_clock_expanded -digits 1 > $stage_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

report_route_checks slow fast

run_hook route
