# the view in a wrapper, timed as the chip would time it
set here [file dirname [file normalize [info script]]]
suppress_msg 1212
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_liberty $::env(VIEW_LIBERTY)

set top $::env(TOP)
# The port list stands ahead of the first wire. A search of the whole
# netlist with one expression takes too long.
set netlist [open $::env(VIEW_NETLIST)]
set text [read $netlist]
close $netlist
set head [string range $text 0 [string first "\n wire " $text]]
if {![regexp "module $top\\s*\\((\[^)\]*)\\);(.*)" $head -> names declarations]} {
  error "$::env(VIEW_NETLIST): no port list of $top"
}
set ports {}
set lines {}
foreach {declaration direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $declarations] {
  lappend ports $name
  lappend lines "  $direction $range$name;"
}
set wrapper_file [file rootname $::env(REPORT_FILE)]_wrapper.v
set wrapper [open $wrapper_file w]
puts $wrapper "module chip ([join $ports {, }]);"
puts $wrapper [join $lines \n]
puts $wrapper "  $top u_block ([join [lmap port $ports {string cat .$port ($port)}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_file
link_design chip

# Only the environment of the view's SDC applies. Its budgets and exceptions
# name pins inside the block.
set sdc [open $::env(VIEW_SDC)]
set clock_of {}
foreach line [split [read $sdc] \n] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_driving_cell|set_load|set_case_analysis) } $line]
      || [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
    eval $line
  }
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> kind clock port]} {
    dict set clock_of $port $clock
  }
}
close $sdc

set report [open $::env(REPORT_FILE) w]
foreach port [lsort -unique [split [join $::env(SAMPLE_PORTS) >] >]] {
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "input"} {
    set_input_delay 0 -clock [dict get $clock_of $port] [get_ports $port]
  } else {
    set_output_delay 0 -clock [dict get $clock_of $port] [get_ports $port]
  }
}
source $here/report_paths.tcl
report_sampled_paths $report $::env(SAMPLE_PORTS)
close $report
