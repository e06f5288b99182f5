# stream handshake of the ECO
# In the recovered layout the capture registers of the loader are clocked
# about 35 ps ahead of the mean arrival that the budgets count from, and the
# stream inputs already pass hold buffers of about 80 ps. Synthesis sees
# ideal clocks, so the changed cones behind these ports are synthesized with
# 150 ps less than the budget gives.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 400 [get_ports {s_vol_tvalid s_vol_tlast s_vol_tuser}]
set_output_delay {*}$core_outside -max 400 [get_ports s_vol_tready]
