suppress_msg 1212
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
puts "read_sdc begin"
read_sdc $::env(SDC_FILE)
puts "read_sdc end"

# unconstrained endpoints
# check_setup also lists endpoints that only a set_max_delay bounds, such as
# the reset synchronizers' first stages, so each one is looked up again.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
foreach line [lrange [split [string trim $text] \n] 1 end] {
  set name [string trim $line]
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $name]
  }
  if {$endpoint ne "" && [llength [find_timing_paths -to $endpoint -path_delay max]]} {
    puts "bounded $name"
  } else {
    puts "unconstrained $name"
  }
}

# clocks, loops and generated clocks
sta::redirect_string_begin
check_setup -verbose -no_clock -loops -generated_clocks
set text [string trim [sta::redirect_string_end]]
puts "check_setup begin"
if {$text ne ""} {
  puts $text
}
puts "check_setup end"
puts "clocks [llength [all_clocks]] inputs [llength [all_inputs]] outputs [llength [all_outputs]]"
puts "complete"
