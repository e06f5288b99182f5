# Output slack of the east interfaces with their budgets counted from the
# clk_core pin instead of the mean register arrival, for chip integration.
# Reads one corner of a sign-off run: its Liberty list, database, parasitics
# and effective constraints.
set run $::env(SIGNOFF_RUN)
set corner $::env(CORNER)
set here $run/timing/func/$corner

set script [open $here/sta.tcl]
regexp {set ::so::libs \[list ([^\]]*)\]} [read $script] -> libs
close $script
foreach lib $libs {
  read_liberty $lib
}
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
# the written constraints are in ns and fF
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $here/effective.sdc

# on-chip variation as in sign-off
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# as signed off, against the mean register arrival
report_checks -to [get_ports {m_blend_* m_res_*}] -path_delay max -group_path_count 4 -format end

# against the clock pin
set_output_delay 0.355 -clock clk_core -max [get_ports {m_blend_tdata* m_blend_tvalid m_blend_tlast}]
set_output_delay 0.320 -clock clk_core -max [get_ports {m_res_data* m_res_valid m_res_last}]
report_checks -to [get_ports {m_blend_* m_res_*}] -path_delay max -group_path_count 4 -format end
report_checks -to [get_ports {m_blend_* m_res_*}] -path_delay max -digits 3
