source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1

# parasitics of the recovered design
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/${top}_start.spef
read_spef -name routed $stage_dir/${top}_start.spef

# modes and corners, as in the closing ECO
foreach lib $::env(FAST_SCENE_LIBS) {
  read_liberty $lib
}
foreach {mode sdc} $::env(MODE_SDCS) {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS) -spef routed
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_SCENE_LIBS) -spef routed
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
set scenes [lmap scene [sta::scenes] {$scene name}]

report_stage_timing
file rename -force $stage_dir/timing.rpt $stage_dir/timing_before.rpt

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set nets_before [$net getName] [lsort $pins]
}

# Fill comes out so that the new cells can take its sites, and the routes
# stay open so that only the nets that change are routed again.
remove_fillers
global_route -start_incremental

# netlist edits
# The new registers and the copied gates come from the resynthesized
# netlist, and every changed register or port takes its new cone. Gates of
# the old cones that are left without a load are then removed.
set eco_registers {}
source $::env(ECO_EDITS)
set touched_nets {}
foreach name $eco_removed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched_nets [$net getName]
    }
  }
  odb::dbInst_destroy $inst
}
set nets_removed 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
puts "eco1: [llength $eco_added] cells added, [llength $eco_removed] removed, $nets_removed nets removed"

# first places
# Each new cell starts at the mean of the placed cells on its nets, in the
# order in which they were copied, so that a cone lies between its sources
# and its register.
proc neighbour_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set unplaced $eco_added
while {[llength $unplaced]} {
  set left {}
  foreach name $unplaced {
    set inst [$block findInst $name]
    set centre [neighbour_centre $inst]
    if {![llength $centre]} {
      lappend left $name
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $unplaced]} {
    error "eco1: no placed neighbour for [join $left {, }]"
  }
  set unplaced $left
}

# clocks of the new registers
# A new register takes the leaf clock net of the nearest register that the
# same clock gate or root clocks in its unit.
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

set clock_nets {}
foreach entry $eco_registers {
  lassign $entry name siblings
  set inst [$block findInst $name]
  set best {}
  foreach sibling $siblings {
    set other [$block findInst $sibling]
    if {$other eq "NULL"} {
      continue
    }
    set gap [distance $inst $other]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $other]
    }
  }
  set net [[[lindex $best 1] findITerm CLK] getNet]
  [$inst findITerm CLK] connect $net
  lappend clock_nets [$net getName]
  puts "eco1: $name clocked from [$net getName], beside [[lindex $best 1] getName]"
}

# scan
# Each new register joins the chain of the nearest scan flop of its clock
# domain, just ahead of it, so that chain ends and the register-domain runs
# stay where the stitch put them.
set chains {}
set chain_file [open $::env(START_CHAINS)]
gets $chain_file
while {[gets $chain_file line] >= 0} {
  lassign [split $line \t] chain position name domain
  dict lappend chains $chain [list $name $domain]
}
close $chain_file

proc register_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return core
    }
    set source [$driver getInst]
    if {[string match u_clock_mux.* [$source getName]]} {
      return register
    }
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return core
    }
    set net [$input getNet]
  }
}

set taken {}
foreach entry $eco_registers {
  set name [lindex $entry 0]
  set inst [$block findInst $name]
  set domain [register_domain $inst]
  set best {}
  dict for {chain members} $chains {
    for {set position 1} {$position < [llength $members] - 1} {incr position} {
      lassign [lindex $members $position] member member_domain
      lassign [lindex $members [expr {$position - 1}]] previous previous_domain
      if {$member_domain ne $domain || ($domain eq "core" && $previous_domain ne "core") || $member in $taken} {
        continue
      }
      set gap [distance $inst [$block findInst $member]]
      if {$best eq {} || $gap < [lindex $best 0]} {
        set best [list $gap $chain $position $member]
      }
    }
  }
  lassign $best gap chain position member
  set next [$block findInst $member]
  set shift_in [$next findITerm SI]
  set net [$shift_in getNet]
  [$inst findITerm SI] connect $net
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  $shift_in disconnect
  $shift_in connect [[$inst findITerm QN] getNet]
  lappend touched_nets [$net getName]
  lappend taken $member
  dict set chains $chain [linsert [dict get $chains $chain] $position [list $name $domain]]
  puts "eco1: $name in chain $chain at $position, ahead of $member"
}

set order_file [open $stage_dir/scan_chains.tsv w]
puts $order_file "chain\tposition\tinstance\tdomain\tinversions_from_scan_in"
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    lassign $member name domain
    puts $order_file "$chain\t$position\t$name\t$domain\t$position"
    incr position
  }
}
close $order_file

# repair of the new logic
# Cells of the start design are held as they are, and locked in place, so
# repair can only size the new cells and put buffers in front of them. Nets
# that join only cells of the start design are held too, because buffering
# them would put the start design's own paths, the port paths among them,
# behind new buffers. SLVT is allowed, since the new cones behind the
# stream ports have less time than the cells that they replace, and the
# flavour step below takes back every SLVT cell that keeps its slack at a
# slower flavour.
proc hold_start_design {} {
  set added [dict create]
  foreach name $::eco_added {
    dict set added $name 1
  }
  set ::held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $added [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    $inst setPlacementStatus LOCKED
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::held $inst
    }
  }
  set ::held_nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set joins_new 0
    foreach iterm [$net getITerms] {
      if {[dict exists $added [[$iterm getInst] getName]]} {
        set joins_new 1
        break
      }
    }
    if {!$joins_new} {
      $net setDoNotTouch 1
      lappend ::held_nets $net
    }
  }
}

proc release_start_design {} {
  foreach inst $::held {
    $inst setDoNotTouch 0
  }
  foreach net $::held_nets {
    $net setDoNotTouch 0
  }
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

proc repair_new_logic {} {
  repair_timing -setup -setup_margin $::ECO_SETUP_MARGIN -remap
  repair_timing -hold -hold_margin $::ECO_HOLD_MARGIN
  repair_timing -setup -setup_margin $::ECO_SETUP_MARGIN -remap
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::cells_before $name] && $name ni $::eco_added} {
      lappend ::eco_added $name
    }
  }
  detailed_placement
}

# Nets that gained or lost a pin since the snapshot lose their wires, so
# that the router draws them again.
proc changed_nets {snapshot} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set name [$net getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [lsort $pins]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
  }
  return $changed
}

proc net_pins {} {
  set snapshot [dict create]
  foreach net [$::block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set snapshot [$net getName] [lsort $pins]
  }
  return $snapshot
}

# A few hundred new cells hold little area, so each ps of the period is
# worth far more area here than in the flow's repairs. The margin covers
# sign-off's extraction, which read a path of this ECO 0.6 ps worse than the
# flow's.
set_opt_config -area_per_period 30
set ECO_SETUP_MARGIN 8
# faster flavours for start cells
# The new loads slow a few paths of the start design, most of them from the
# stream inputs. Repair holds the start cells, so the logic cells of every
# path under the margin take the SLVT flavour in place afterwards. That
# keeps footprint, pins and wires. Registers and clock cells keep theirs.
proc speed_up_start_paths {} {
  set added [dict create]
  foreach name $::eco_added {
    dict set added $name 1
  }
  set swapped [dict create]
  for {set round 0} {$round < 6} {incr round} {
    set count [dict size $swapped]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $::ECO_SETUP_MARGIN] {
      foreach pin [[$path_end path] pins] {
        set cell [$pin instance]
        if {$cell eq "NULL"} {
          continue
        }
        set name [get_full_name $cell]
        set inst [$::block findInst $name]
        if {$inst eq "NULL" || [dict exists $added $name] || [dict exists $swapped $name]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base] || [string match *DFF* $base] || [string match SDF* $base]} {
          continue
        }
        set clock_cell 0
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock_cell 1
          }
        }
        if {$clock_cell} {
          continue
        }
        replace_cell $name ${base}_ASAP7_75t_SL
        dict set swapped $name $master
      }
    }
    if {[dict size $swapped] == $count} {
      break
    }
  }
  puts "eco1: [dict size $swapped] start cells on late paths moved to SLVT"
}

hold_start_design
detailed_placement
repair_new_logic
release_start_design
speed_up_start_paths
check_placement
report_stage_timing
file rename -force $stage_dir/timing.rpt $stage_dir/timing_placed.rpt

set rerouted [changed_nets $nets_before]
puts "eco1: [llength $rerouted] nets to route"
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt

# timing on the extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/${top}_routed.spef
read_spef $stage_dir/${top}_routed.spef
report_stage_timing
file rename -force $stage_dir/timing.rpt $stage_dir/timing_routed.rpt

# repair on the extracted wires
# The new loads on the start design's nets show only once they are routed.
# One more round repairs them and routes what it changed.
if {[worst_slack -max] < $ECO_SETUP_MARGIN || [worst_slack -min] < 0} {
  set snapshot [net_pins]
  global_route -start_incremental
  hold_start_design
  repair_new_logic
  release_start_design
  speed_up_start_paths
  check_placement
  set changed [changed_nets $snapshot]
  set rerouted [lsort -unique [concat $rerouted $changed]]
  puts "eco1: [llength $changed] nets to route after the repair on extracted wires"
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/drc.rpt
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $stage_dir/${top}_routed.spef
  read_spef $stage_dir/${top}_routed.spef
}

# flavours of the new cells
# A new cell goes one flavour slower wherever every pin keeps the setup
# margin of the Vt recovery, SLVT to LVT first and then LVT to RVT. The swap
# keeps footprint and pins, so no wire changes.
set VT_SETUP_MARGIN 10.0
proc cell_slack {name} {
  set setup Inf
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  return $setup
}

set swapped 0
foreach {from to} {SL L L R} {
  foreach name $eco_added {
    set inst [$block findInst $name]
    if {![regexp "^(.*)_ASAP7_75t_${from}\$" [[$inst getMaster] getName] -> base]} {
      continue
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$to]
    if {$twin eq "NULL" || [cell_slack $name] < $VT_SETUP_MARGIN} {
      continue
    }
    set old [[$inst getMaster] getName]
    replace_cell $name ${base}_ASAP7_75t_$to
    if {[cell_slack $name] < $VT_SETUP_MARGIN} {
      replace_cell $name $old
    } else {
      incr swapped
    }
  }
}
puts "eco1: $swapped new cells moved to RVT"

# fill
filler_placement $FILL_CELLS
global_connect
check_placement

report_vt_mix $stage_dir/vt_mix.rpt
report_utilization $stage_dir/utilization.rpt
save_stage

report_stage_timing
report_checks -path_delay max -scenes {func_slow} -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -scenes {func_fast} -group_path_count 20 -format full_clock_expanded -digits 1 > $stage_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_route_checks $scenes $scenes

# change record
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [is_physical_only [$inst getMaster]]} {
    continue
  }
  lassign [dict get $cells_before $name] master x y
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set record [open $stage_dir/changes.rpt w]
puts $record "cells added [llength $eco_added]"
puts $record "cells removed [llength $eco_removed]"
puts $record "cells moved $moved"
puts $record "cells resized $resized"
puts $record "nets rerouted [llength $rerouted]"
puts $record "new cells at RVT after the swap $swapped"
close $record
