create_clock -name clk_core -period 714 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 150 [get_clocks clk_reg]
set_clock_uncertainty -hold 10 [get_clocks clk_reg]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical timing view, so its delays are derated by 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# scan_mode is low in functional use, so vsr_clock_mux gives the register domain clk_reg.
set_case_analysis 0 [get_ports scan_mode]

# The flow's constraints set scan_en_free and leave scan_en switching. A clock gate whose
# test enable is held passes no clock edge to the timer, and shift paths would get no hold repair.
if {![info exists scan_en_free]} {
    # functional use never shifts
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

proc port_budget {command outside delay ports} {
    $command {*}$outside -max $delay [get_ports $ports]
    $command {*}$outside -min 0 [get_ports $ports]
}

# volume stream
port_budget set_input_delay $core_outside 250 {s_vol_tdata* s_vol_tvalid s_vol_tlast s_vol_tuser}
port_budget set_output_delay $core_outside 250 s_vol_tready

# descriptors
port_budget set_input_delay $core_outside 285 {s_desc_data* s_desc_valid}
port_budget set_output_delay $core_outside 285 s_desc_ready

# blended stream
port_budget set_output_delay $core_outside 355 {m_blend_tdata* m_blend_tvalid m_blend_tlast}
port_budget set_input_delay $core_outside 355 m_blend_tready

# result records
port_budget set_output_delay $core_outside 320 {m_res_data* m_res_valid m_res_last}
port_budget set_input_delay $core_outside 320 m_res_ready

# register port
port_budget set_input_delay $reg_outside 2000 {reg_req reg_we reg_addr* reg_wdata*}
port_budget set_output_delay $reg_outside 2000 {reg_ack reg_rdata*}

# scan
port_budget set_input_delay $core_outside [expr {0.3 * 714}] {scan_en scan_mode scan_in*}
port_budget set_output_delay $core_outside [expr {0.3 * 714}] scan_out*

# resets
# rst_core_n is asynchronous and feeds only its reset synchronizer, so it is bounded to one
# core period in place of an input budget.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_core_n]
# the asynchronous reset has no hold relation to the clock
set_false_path -hold -from [get_ports rst_core_n]
# rst_reg_n is asynchronous and feeds only its reset synchronizer, so it is bounded to one
# core period in place of an input budget.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_reg_n]
# the asynchronous reset has no hold relation to the clock
set_false_path -hold -from [get_ports rst_reg_n]

# clock domain crossings
# Core to register domain: toggles into two-flop synchronizers and words held until their
# toggle arrives. One core period keeps every held word ahead of its toggle.
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Register to core domain, bounded like the other direction.
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# the clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
# the clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
