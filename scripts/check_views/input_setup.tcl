# Each input's delay is set to 0 against the clock of its setup table in the
# model, so that the timer's worst setup at zero slews is the value that the
# table holds at its first index.
read_db $::env(INPUT_DB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

set ports_file [open $::env(PORTS_FILE)]
set port_clocks [split [string trim [read $ports_file]] "\n"]
close $ports_file
foreach line $port_clocks {
  lassign [split $line "\t"] port clock
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
}

# A path that ends at an output port is the model's combinational arc, which
# the sampled check compares, so only ends inside the block count here.
set report [open $::env(REPORT_FILE) w]
foreach line $port_clocks {
  lassign [split $line "\t"] port clock
  foreach edge {rise fall} {
    set path_end ""
    foreach candidate [find_timing_paths -from [get_ports $port] -${edge}_from [get_ports $port] -to [get_clocks $clock] \
                         -path_delay max -group_path_count 20 -endpoint_path_count 1] {
      if {![get_property [get_property $candidate endpoint] is_port]} {
        set path_end $candidate
        break
      }
    }
    if {$path_end eq ""} {
      puts $report "$port\t$edge\t$clock\tnone"
      continue
    }
    puts $report [format "%s\t%s\t%s\t%.3f\t%s" $port $edge $clock [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]]]
  }
}
puts $report "complete"
close $report
