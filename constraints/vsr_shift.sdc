create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical timing view, so its delays are derated by 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# In scan mode vsr_clock_mux clocks the register domain from clk_core, so every chain shifts
# on one clock.
set_case_analysis 1 [get_ports scan_mode]
# clk_reg then reaches no register, so it is held low in place of a clock or a budget.
set_case_analysis 0 [get_ports clk_reg]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget [expr {0.3 * 10000}]

proc port_budget {command outside delay ports} {
    $command {*}$outside -max $delay [get_ports $ports]
    $command {*}$outside -min 0 [get_ports $ports]
}

# scan
port_budget set_input_delay $outside $budget {scan_en scan_mode scan_in*}
port_budget set_output_delay $outside $budget scan_out*

# stream and link interfaces
port_budget set_input_delay $outside $budget {s_vol_tdata* s_vol_tvalid s_vol_tlast s_vol_tuser s_desc_data* s_desc_valid m_blend_tready m_res_ready}
port_budget set_output_delay $outside $budget {s_vol_tready s_desc_ready m_blend_tdata* m_blend_tvalid m_blend_tlast m_res_data* m_res_valid m_res_last}

# register port, on clk_core in scan mode
port_budget set_input_delay $outside $budget {reg_req reg_we reg_addr* reg_wdata*}
port_budget set_output_delay $outside $budget {reg_ack reg_rdata*}

# resets
# rst_core_n is asynchronous, so it is bounded like the ports in place of an input budget.
set_max_delay $budget -ignore_clock_latency -from [get_ports rst_core_n]
# the asynchronous reset has no hold relation to the clock
set_false_path -hold -from [get_ports rst_core_n]
# rst_reg_n is asynchronous, so it is bounded like the ports in place of an input budget.
set_max_delay $budget -ignore_clock_latency -from [get_ports rst_reg_n]
# the asynchronous reset has no hold relation to the clock
set_false_path -hold -from [get_ports rst_reg_n]
