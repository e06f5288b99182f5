set top $::env(TOP)
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Only this corner's libraries are loaded, because with both corners in one
# session the fast model takes the slow corner's clock-to-output.
read_db $::env(INPUT_DB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# parasitics
# The extraction does not depend on the corner, so the slow session writes
# the SPEF once and the fast session reads it.
set spef_file $views_dir/$top.spef
if {$corner eq "ss"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef_file
}
read_spef $spef_file

# timing model
# The model's constraints have no set_driving_cell, because the model would
# count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
report_clock_latency -digits 1 > $views_dir/latency_$corner.rpt
write_timing_model -library_name ${top}_$corner $views_dir/${top}_$corner.lib

if {$corner eq "ss"} {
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
