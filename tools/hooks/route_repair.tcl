repair_routed_timing -hold_margin $::HOLD_MARGIN \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -output_drc $::stage_dir/drc.rpt]
