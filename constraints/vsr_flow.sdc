# The functional constraints with scan_en left free, so that the flow repairs hold on shift paths.
set scan_en_free 1
source [file join [file dirname [info script]] vsr_func.sdc]
unset scan_en_free

# scan_en switches only in shift, where the register domain runs on clk_core at the shift
# period and the ECO and sign-off time these paths. The crossing bound to clk_reg would time
# a setup that neither mode of sign-off has.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks clk_reg]
