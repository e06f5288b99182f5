source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The platform prices clock wires at 51 ohm/um. The tree is routed on M5 and
# above, which have about 19.
set_wire_rc -clock -layer M5

# SRAM clock gates
# Each bank takes its clock from a clock gate of its own. The tree builder
# would give the gates a tree of their own, clocked well before the
# registers, so the gates leave the clock here and join the register tree
# once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL"} {
      error "the clock pin of [$inst getName] has no clock gate"
    }
    set gate [$driver getInst]
    [[$inst findITerm clk] getNet] setSigType CLOCK
    [$gate findITerm CLK] disconnect
    lappend sram_clocks [list $inst $gate]
  }
}

# trunk
# Buffers at even steps lead clk_core from its pin at the south-west corner to
# the center of the band under the macro row, where the tree starts. The
# trunk is routed on M6 and M7 at twice the width and spacing.
set core [$block getCoreArea]
set macro_bottom [$core yMax]
foreach entry $sram_clocks {
  set macro_bottom [expr {min($macro_bottom, [[[lindex $entry 0] getBBox] yMin])}]
}
set trunk_end [list [expr {([$core xMin] + [$core xMax]) / 2.0 / $units}] \
  [expr {([$core yMin] + $macro_bottom) / 2.0 / $units}]]
set clock_pin [[$block findBTerm clk_core] getBBox]
set trunk_start [list [expr {[$clock_pin xCenter] / double($units)}] [expr {[$clock_pin yCenter] / double($units)}]]
set trunk_length [expr {abs([lindex $trunk_end 0] - [lindex $trunk_start 0]) + abs([lindex $trunk_end 1] - [lindex $trunk_start 1])}]
set trunk_stages [expr {int(ceil($trunk_length / $CLOCK_TRUNK_STEP))}]

create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_net [[$block findBTerm clk_core] getNet]
set trunk_buffers {}
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
  set share [expr {double($stage) / $trunk_stages}]
  set location [lmap start $trunk_start end $trunk_end {expr {$start + $share * ($end - $start)}}]
  set buffer [insert_buffer -net [$trunk_net getName] -buffer_cell $CLOCK_TRUNK_CELL -location $location \
    -buffer_name clock_trunk_$stage -net_name clock_trunk_$stage]
  set trunk_net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
  lappend trunk_buffers $buffer
}
set_dont_touch $trunk_buffers
puts [format "clock trunk: %d buffers over %.1f um to (%.1f, %.1f)" $trunk_stages $trunk_length {*}$trunk_end]

# tree
# A bound on skew is an option of the tree builder in use, which its hook
# adds to ::tree_options.
set ::tree_options {}
run_hook cts_tree_options
clock_tree_synthesis -buf_list $CLOCK_BUFFERS -root_buf $CLOCK_TRUNK_CELL {*}$::tree_options

# The tree builder gives the nets at its root a rule of its own, so the
# trunk takes its rule once the tree is built. The router in use keeps the
# nets in ::trunk_nets to the trunk's layers in its hook.
set ::trunk_nets {}
foreach buffer $trunk_buffers {
  set net [[[$block findInst [get_full_name $buffer]] findITerm A] getNet]
  assign_ndr -ndr clock_trunk -net [$net getName]
  lappend ::trunk_nets [$net getName]
}
run_hook cts_trunk_layers

# SRAM clock gates on the register tree
# The two banks of a channel face it with their clock pins at its north end,
# 84 um above the band. Each bank's gate moves beside its clock pin, sized up
# to drive the pin with little delay, and a buffer between them drives both
# gates. It takes its clock from the ungated
# net of the tree that brings the banks nearest to the mean arrival at the
# registers. Each candidate is tried on the estimated wires.
proc is_gated {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[$inst findITerm A] eq "NULL"} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc sram_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set trunk_names [lmap buffer $trunk_buffers {get_full_name $buffer}]
set tree_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [$net getSigType] eq "CLOCK" && [[$driver getInst] getName] ni $trunk_names && ![is_gated $net]} {
    lappend tree_nets [list $net {*}[[$driver getInst] getLocation]]
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_pins [all_registers -rise_clock clk_core -edge_triggered -clock_pins]
set sample {}
set counted 0
foreach pin $register_pins {
  if {[incr counted] % 25 == 0 && [llength [set arrival [clock_arrival clk_core slow $pin]]]} {
    lappend sample [lindex $arrival 1]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$sample] / [llength $sample]}]
puts [format "mean register clock arrival %.1f ps at slow" $register_mean]

set banks [lsort -integer -index 2 [lmap entry $sram_clocks {list {*}$entry [[[lindex $entry 0] getBBox] xMin]}]]
set db [ord::get_db]
set channel 0
foreach {west east} $banks {
  set pins [list [[lindex $west 0] findITerm clk] [[lindex $east 0] findITerm clk]]
  set x [expr {([[[lindex $pins 0] getBBox] xCenter] + [[[lindex $pins 1] getBBox] xCenter]) / 2}]
  set y [expr {[[[lindex $pins 0] getBBox] yCenter] - round($CLOCK_SRAM_DROP * $units)}]
  set gates [list [lindex $west 1] [lindex $east 1]]
  foreach gate $gates pin $pins side {1 -1} {
    $gate swapMaster [$db findMaster $CLOCK_SRAM_GATE_CELL]
    set width [[$gate getMaster] getWidth]
    set gate_x [expr {[[$pin getBBox] xCenter] + $side * round($CLOCK_SRAM_GATE_GAP * $units) - ($side < 0 ? $width : 0)}]
    $gate setLocation $gate_x [expr {[[$pin getBBox] yCenter] - [[$gate getMaster] getHeight] / 2}]
  }
  # The net and the buffer take different names, because a netlist reader
  # refuses a cell and a wire of one name.
  set name clock_sram_$channel
  set sram_net [odb::dbNet_create $block ${name}_net]
  $sram_net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$db findMaster $CLOCK_SRAM_CELL] $name]
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $sram_net
  foreach gate $gates {
    [$gate findITerm CLK] connect $sram_net
  }

  set mouth_y [[[lindex $west 0] getBBox] yMin]
  set ranked [lsort -integer -index 0 [lmap tree $tree_nets {
    lassign $tree net tree_x tree_y
    list [expr {abs($tree_x - $x) + abs($tree_y - $mouth_y)}] $net
  }]]
  set input [$buffer findITerm A]
  set best ""
  foreach candidate [lrange $ranked 0 [expr {$CLOCK_SRAM_CANDIDATES - 1}]] {
    set net [lindex $candidate 1]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set late [expr {([lindex [clock_arrival clk_core slow [sram_pin [lindex $pins 0]]] 1] \
      + [lindex [clock_arrival clk_core slow [sram_pin [lindex $pins 1]]] 1]) / 2}]
    set gap [expr {abs($late - $register_mean)}]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set chosen $net
      set chosen_late $late
    }
  }
  $input disconnect
  $input connect $chosen
  puts [format "%s drives the gates of %s and %s from %s, arrival %.1f ps at slow" $name \
    [[lindex $west 0] getName] [[lindex $east 0] getName] [$chosen getName] $chosen_late]
  incr channel
}
global_connect

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1 > $stage_dir/skew_before_repair.rpt
report_worst_slack -max -digits 1 > $stage_dir/wns_before_repair.rpt
report_worst_slack -min -digits 1 >> $stage_dir/wns_before_repair.rpt

# timing repair
repair_timing -setup
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_clock_skew -digits 1 > $stage_dir/skew.rpt
report_clock_latency -scene slow -digits 1 > $stage_dir/latency.rpt
report_clock_latency -scene fast -digits 1 >> $stage_dir/latency.rpt
report_clock_arrivals clk_core slow $stage_dir/clock_arrivals.tsv
report_stage_timing
report_checks -path_delay max -scene slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -format full_clock_expanded -digits 1 > $stage_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_vt_mix $stage_dir/vt_mix.rpt
report_utilization $stage_dir/utilization.rpt

run_hook cts
save_stage
