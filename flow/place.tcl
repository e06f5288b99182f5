source [file dirname [info script]]/setup.tcl

global_placement -timing_driven -density $PLACE_DENSITY

# scan chains by location, ahead of the buffering of scan_en and the legalizer
source [file dirname [info script]]/scan_stitch.tcl

# The channel blockages hold global placement to their density. The
# legalizer takes any blockage that is not soft for a hard one and would empty
# the channels, so they turn soft here. DEF takes no density on a soft
# blockage, so the density goes.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
  $blockage setMaxDensity 0
}

# port buffers
# Every switching input drives one buffer, so that no port meets logic or a
# scan input directly. This comes after stitching, which joins scan_in to its
# chain head.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R

estimate_parasitics -placement
repair_design

detailed_placement

# Sizing and Vt choice on the placed wires take the late paths in reach of the
# clock before the tree is built.
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $stage_dir/wns_before_repair.rpt
repair_timing -setup
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $stage_dir/wns.rpt
report_tns -digits 1 > $stage_dir/tns.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $stage_dir/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area
report_vt_mix $stage_dir/vt_mix.rpt
report_utilization $stage_dir/utilization.rpt

run_hook place
save_stage
