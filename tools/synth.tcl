set_thread_count $::env(THREADS)

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# no DFFHQx4, which has no scan twin, so every register maps to DFFHQN
set_dont_use $::env(DONT_USE_CELLS)

set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

read_rtl -top $::env(TOP) -parameter LANES=$::env(LANES) -unit_per_file $::env(RTL_FILES)
link_design

set_dont_touch [get_cells -hierarchical *u_icg]
set_dont_touch [get_cells -hierarchical *u_ram]

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(FLOW_SDC)

# gatesyn carries no case analysis through logic, so clk_core would reach the
# register domain through the test clock mux, and the register port would be
# timed at the core period. clk_reg is made again with the mux output as a
# second source, which stops clk_core there as scan_mode 0 does. Its port
# delays and exceptions stay, but its uncertainty is lost, which gives the
# register domain 150 ps more in synthesis alone.
set register_period [get_property [get_clocks clk_reg] period]
create_clock -name clk_reg -period $register_period [list [get_ports clk_reg] [get_nets u_clock_mux.clk_out]]

synthesize -effort high -stages $::env(SYNTH_DIR)/stages

write_netlist $::env(SYNTH_DIR)/$::env(TOP).v
report_results > $::env(SYNTH_DIR)/results.rpt
report_cell_usage -flat > $::env(SYNTH_DIR)/cells.rpt
report_checks -path_count 50 > $::env(SYNTH_DIR)/paths.rpt
report_estimate > $::env(SYNTH_DIR)/estimate.rpt

set vt_counts [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr vt_counts $vt
  }
}
set vt_total [expr {[dict get $vt_counts R] + [dict get $vt_counts L] + [dict get $vt_counts SL]}]
set vt_file [open $::env(SYNTH_DIR)/vt_mix.rpt w]
foreach {vt name} {R RVT L LVT SL SLVT} {
  puts $vt_file [format "%-5s %7d %6.1f%%" $name [dict get $vt_counts $vt] [expr {100.0 * [dict get $vt_counts $vt] / $vt_total}]]
}
puts $vt_file [format "%-5s %7d" total $vt_total]
close $vt_file
