# A full adder whose carry output drives 24 inverters, so that the worst path
# from a to the flop runs through the cell's CON to SN arc. The timing model's
# setup of a at zero slews must equal the timer's arrival plus setup there.
set here [file dirname [file normalize [info script]]]
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $here/output_arc.v
link_design output_arc
read_sdc $here/output_arc.sdc

proc worst_setup {} {
  set path_end [lindex [find_timing_paths -from [get_ports a] -rise_from [get_ports a] -path_delay max] 0]
  return [expr {500.0 - [get_property $path_end slack]}]
}

set through_carry [worst_setup]
set_disable_timing -from CON -to SN [get_cells u_adder]
set direct [worst_setup]
unset_disable_timing -from CON -to SN [get_cells u_adder]

write_timing_model -library_name output_arc $::env(MODEL)
set model [open $::env(MODEL)]
set text [read $model]
close $model
if {![regexp {pin\("?a"?\).*?timing_type : setup_rising;\s*rise_constraint\([^)]*\) \{\s*values\("\s*([-0-9.]+)} $text -> value]} {
  puts "output_arc: FAIL, no setup table for a in the model"
  exit 1
}
puts [format "output_arc: timer %.1f ps through CON, %.1f ps with that arc disabled; model %.1f ps" $through_carry $direct $value]
if {abs($value - $through_carry) > 1.0} {
  puts "output_arc: FAIL, the model leaves out the path through the CON to SN arc"
  exit 1
}
puts "output_arc: pass"
