set top $::env(TOP)
set step $::env(VIEW_STEP)
set views_dir $::env(VIEWS_DIR)
set spef_file $views_dir/${top}_ss.spef
file mkdir $views_dir

# parasitics
# OpenROAD extracts them from the DEF with the kit's via resistances, exactly
# as sign-off does, because the layout tool's own extraction reads about 16%
# more wire capacitance. The kit has one set of extraction rules, so both
# corners take this SPEF.
if {$step eq "parasitics"} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
  read_def $::env(INPUT_DEF)
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef_file
  exit
}

# Only this corner's libraries are loaded, because with both corners in one
# session the fast model takes the slow corner's clock-to-output.
read_db $::env(INPUT_DB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $spef_file

# timing model
# The model's constraints have no set_driving_cell, because the model would
# count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
report_clock_latency -digits 1 > $views_dir/latency_$step.rpt
write_timing_model -library_name ${top}_$step $views_dir/${top}_$step.lib

if {$step eq "ss"} {
  # abstract and netlist
  source $::env(FLOW_SETTINGS)
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  write_verilog -remove_cells $FILL_CELLS $views_dir/$top.v

  # constraints by mode
  foreach {mode sdc} $::env(MODE_SDCS) {
    read_sdc -mode $mode $sdc
    write_sdc -mode $mode $views_dir/${top}_$mode.sdc
  }
}
