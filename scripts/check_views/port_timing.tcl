# loaded as sign-off loads one mode and corner
set here [file dirname [file normalize [info script]]]
suppress_msg 1212
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
set report_file [file normalize $::env(REPORT_FILE)]
cd $::env(PROJECT_ROOT)
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
# The SDC asks for clock arrivals before set_load, and the timer keeps the
# nets' reduced models from then on until the parasitics are read again.
read_spef $::env(SPEF_FILE)

set report [open $report_file w]

# clocks of every port
# An input is listed with the clocks that capture its paths, an output with
# the clocks that launch them.
proc clock_name {clock} {
  expr {$clock in {NULL {}} ? "none" : [get_name $clock]}
}
foreach port [lsort -dictionary [lmap object [get_ports *] {get_full_name $object}]] {
  set direction [get_property [get_ports $port] direction]
  set clocks {}
  if {$direction eq "input"} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
  } else {
    set ends [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1]
  }
  foreach end $ends {
    if {$direction eq "input"} {
      lappend clocks [clock_name [get_property $end endpoint_clock]]
    } else {
      lappend clocks [clock_name [get_property $end startpoint_clock]]
    }
  }
  puts $report "port\t$port\t$direction\t[join [lsort -unique $clocks] ,]"
}

# paths of the sampled ports
source $here/report_paths.tcl
report_sampled_paths $report $::env(SAMPLE_PORTS)
close $report
