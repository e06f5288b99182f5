set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# clock domain of each flop
# A flop belongs to the register domain when its clock comes from the test
# clock mux, through clock gates and buffers. In shift the mux gives every
# flop clk_core, but the runs of register-domain flops are kept together.
proc clock_domain {net} {
  global domain_of_net
  if {[info exists domain_of_net($net)]} {
    return $domain_of_net($net)
  }
  set domain core
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match u_clock_mux.* [$inst getName]]} {
      set domain register
    } else {
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set domain [clock_domain [$input getNet]]
          break
        }
      }
    }
  }
  set domain_of_net($net) $domain
  return $domain
}

proc input_count {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  lappend flops [list $inst [expr {$x + [$master getWidth] / 2}] $y $domain]
}

# chains by location
# The core is cut into one strip a chain, each with the same number of flops.
# A chain runs north through the west half of its strip, row by row in
# alternate directions, and back south through the east half, so that both
# ends lie at the south edge by the scan pins.
set chain_count 16
set scan_inputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  lappend scan_inputs [list $bterm [[$bterm getBBox] xMin]]
}
set scan_inputs [lsort -integer -index 1 $scan_inputs]
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]
set chains {}
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set first [expr {$strip * $flop_count / $chain_count}]
  set last [expr {($strip + 1) * $flop_count / $chain_count - 1}]
  set members [lrange $flops $first $last]
  set half [expr {[llength $members] / 2}]
  set order {}
  foreach side {west east} part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row [expr {$y / $row_height}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list [expr {$side eq "west" ? $row : -$row}] $along $flop]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }

  # The register-domain flops of a chain stay together as one run just behind
  # its head. At the head they took scan_in through the hold buffers of shift,
  # which set the worst functional path.
  set register_run [lsearch -all -inline -index 3 $order register]
  set core_run [lsearch -all -inline -index 3 $order core]
  if {[llength $core_run] < 2} {
    error "strip $strip has no core-domain flops to head and end its chain"
  }
  set order [concat [lrange $core_run 0 0] $register_run [lrange $core_run 1 end]]

  # The chain ends on a flop near its tail whose QN drives no buffer or
  # inverter, so that the trace from scan_out meets no side branch, and never
  # on the first stage of a synchronizer, whose output only the second stage
  # may read.
  set end ""
  set least_fanout ""
  for {set position [expr {[llength $order] - 1}]} {$position >= [llength $order] - 64} {incr position -1} {
    set inst [lindex $order $position 0]
    if {[string match *first_stage* [$inst getName]] || [lindex $order $position 3] ne "core"} {
      continue
    }
    set loads [[[$inst findITerm QN] getNet] getITerms]
    if {[lsearch [lmap load $loads {input_count [$load getInst]}] 1] >= 0} {
      continue
    }
    if {$end eq "" || [llength $loads] < $least_fanout} {
      set end $position
      set least_fanout [llength $loads]
    }
  }
  if {$end eq ""} {
    error "no flop near the tail of strip $strip can end a chain"
  }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
  lappend chains $order
}

# stitching
# SDFH has only QN, so each flop inverts the bit that the next one shifts in.
# A chain of n flops gives scan_out the complement of scan_in when n is odd.
set report [open $stage_dir/scan_chains.rpt w]
set order_file [open $stage_dir/scan_chains.tsv w]
puts $order_file "chain\tposition\tinstance\tdomain\tinversions_from_scan_in"
foreach order $chains entry $scan_inputs {
  set scan_input [lindex $entry 0]
  set chain [regsub {^scan_in\[(\d+)\]$} [$scan_input getName] {\1}]
  set net [$scan_input getNet]
  set position 0
  foreach flop $order {
    lassign $flop inst x y domain
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $net
    puts $order_file "$chain\t$position\t[$inst getName]\t$domain\t$position"
    set net [[$inst findITerm QN] getNet]
    incr position
  }

  # The port buffer of scan_out takes the last flop in place of the tie cell.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer [[$port_net getFirstOutput] getInst]
  set buffer_input [$buffer findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $net
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set register_flops [llength [lsearch -all -index 3 $order register]]
  set run [expr {$register_flops ? "register-domain run at 1 to $register_flops" : "core domain only"}]
  set summary($chain) [format "chain %2d  %4d flops  %-13s  %s" $chain [llength $order] \
    [expr {[llength $order] % 2 ? "inverting" : "non-inverting"}] $run]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $report $summary($chain)
  puts $summary($chain)
}
close $order_file
close $report
puts "scan stitch: $flop_count flops in $chain_count chains"
