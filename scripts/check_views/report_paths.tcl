# Writes the path of each sampled item for both edges and both checks. An
# item is an input, an output timed from registers, or "input>output" for a
# path through the block.
proc report_sampled_paths {report items} {
  set registers [all_registers -clock_pins]
  foreach item $items {
    lassign [split $item >] from to
    foreach edge {rise fall} {
      foreach side {max min} {
        if {$to ne ""} {
          set through [list -from [get_ports $from] -${edge}_to [get_ports $to]]
        } elseif {[get_property [get_ports $from] direction] eq "input"} {
          set through [list -${edge}_from [get_ports $from]]
        } else {
          set through [list -from $registers -${edge}_to [get_ports $from]]
        }
        puts $report "begin\t$item\t$edge\t$side"
        sta::redirect_string_begin
        report_checks {*}$through -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 3
        puts $report [sta::redirect_string_end]
        puts $report "end"
      }
    }
  }
  puts $report "complete"
}
