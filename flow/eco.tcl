source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1

# parasitics of the routed design
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/${top}_routed.spef
read_spef -name routed $stage_dir/${top}_routed.spef

# modes and corners
# The ECO times both modes of sign-off at both corners in one session, so
# that the hold repair of shift is held to func setup and hold as well. The
# scenes and their wires come before each mode's SDC, because the SDC takes
# the reference register of its port budgets from the clock arrivals of the
# scenes that exist when it is read.
foreach lib $::env(FAST_SCENE_LIBS) {
  read_liberty $lib
}
foreach {mode sdc} $::env(MODE_SDCS) {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS) -spef routed
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_SCENE_LIBS) -spef routed
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
set scenes [lmap scene [sta::scenes] {$scene name}]

report_stage_timing
file rename -force $stage_dir/timing.rpt $stage_dir/timing_before.rpt
report_checks -path_delay min -scenes {shift_slow shift_fast} -group_path_count 20 -format full_clock_expanded -digits 1 > $stage_dir/hold_paths_shift_before.rpt

# repair
# Fill comes out so that repair can place cells, and the routes stay open so
# that only the nets that change are routed again.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# Setup is met again first, with sign-off's own constraints, which can read
# port paths a few ps apart from the flow's. SLVT stays barred, as in the
# repair after detailed routing.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN

# Hold repair can leave a few ends short (RSZ-0064). Each that still misses
# gets a buffer of its own in front of it, unless its setup slack in any
# scene could not pay for the buffer.
set short [dict create]
foreach scene $scenes {
  foreach end [sta::find_timing_paths -path_delay min -scene $scene -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    dict set short [get_full_name [$end pin]] [$end pin]
  }
}
set count 0
dict for {name pin} $short {
  if {[get_property $pin slack_max] < $ECO_SETUP_GUARD} {
    puts "eco: $name misses hold and has no setup slack to spare"
    continue
  }
  insert_buffer -buffer_cell $ECO_HOLD_CELL -load_pins $pin -buffer_name eco_hold_$count -net_name eco_hold_net_$count
  incr count
}
puts "eco: [dict size $short] ends left short by the hold repair, $count buffered"

detailed_placement
check_placement

# Nets of cells that were added, resized or moved lose their wires, so that
# the router draws them again.
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "eco: wires of $rerouted more nets removed"
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt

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
report_checks -path_delay max -scenes {func_slow} -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -scenes {func_fast} -group_path_count 20 -format full_clock_expanded -digits 1 > $stage_dir/hold_paths.rpt
report_checks -path_delay min -scenes {shift_slow shift_fast} -group_path_count 20 -format full_clock_expanded -digits 1 > $stage_dir/hold_paths_shift.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_route_checks $scenes $scenes

run_hook eco
