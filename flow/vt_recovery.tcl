source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1

# parasitics
# A swap between flavours keeps every footprint and pin shape, so the wires
# and their extraction stay valid through the whole recovery.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$top.spef
read_spef -name routed $stage_dir/$top.spef

# modes and corners
# Every mode is timed at the slow, typical and fast corner in one session, so
# that each swap is judged against all six at once.
foreach lib [concat $::env(TYPICAL_LIBS) $::env(FAST_SCENE_LIBS)] {
  read_liberty $lib
}
# The scenes of a mode are defined before its SDC is read, because the SDC
# takes the reference register of its port budgets from the clock arrivals of
# the scenes that exist at that time. Read first, it measured the default
# scene, which has the fast delays and no wires.
foreach {mode sdc} $::env(MODE_SDCS) {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS) -spef routed
  define_scene ${mode}_typical -mode $mode -liberty $::env(TYPICAL_LIBS) -spef routed
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_SCENE_LIBS) -spef routed
  read_sdc $sdc
}
set scenes {}
foreach scene [sta::scenes] {
  lappend scenes [$scene name]
}

proc scene_figures {} {
  set figures {}
  foreach scene $::scenes {
    dict set figures $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return $figures
}

proc report_leakage {file} {
  report_power -scene func_typical -digits 4 > $file
  set report [open $file]
  set text [read $report]
  close $report
  regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> total
  regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> macros
  puts [format "leakage at the typical corner: %.4f mW, %.4f mW without the SRAMs" \
    [expr {$total * 1e3}] [expr {($total - $macros) * 1e3}]]
}

# before
report_stage_timing
file rename -force $stage_dir/timing.rpt $stage_dir/timing_before.rpt
report_vt_mix $stage_dir/vt_mix_before.rpt
report_leakage $stage_dir/power_before.rpt
set before [scene_figures]
set before_electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# candidates
# Every cell on a clock net keeps its flavour, registers too. A register of
# another flavour loads its clock net differently, which moves the clock
# arrivals that the port budgets count from, and hold at the ports then
# changes where no cell on the path did.
set candidates {}
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $master] || [$inst isDoNotTouch]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL)$} [$master getName]]} {
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    incr clock_cells
  } else {
    lappend candidates [$inst getName]
  }
}
puts "[llength $candidates] cells may change flavour, $clock_cells cells on clock nets stay"

# worst setup and hold slack over the pins of a cell and every scene
proc cell_slack {name} {
  set setup Inf
  set hold Inf
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  list $setup $hold
}

proc twin {name flavour} {
  set inst [[ord::get_db_block] findInst $name]
  regsub {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] _ASAP7_75t_$flavour twin_name
  return $twin_name
}

# A swap stays only where every pin of the cell keeps the setup margin and no
# hold slack under the hold margin gets worse. The pins' slack covers every
# path through the cell, and its inputs also the paths of the cells that
# drive it. The margin covers the flow's extraction, which read a port path
# from s_vol_tlast 13.9 ps better than sign-off after a recovery at 10 ps.
set VT_SETUP_MARGIN 20.0
proc try_swap {name flavour} {
  set inst [[ord::get_db_block] findInst $name]
  set old [[$inst getMaster] getName]
  set new [twin $name $flavour]
  set twin_master [[ord::get_db] findMaster $new]
  if {$twin_master eq "NULL" || [$twin_master getWidth] != [[$inst getMaster] getWidth]} {
    return 0
  }
  lassign [cell_slack $name] setup_before hold_before
  if {$setup_before < $::VT_SETUP_MARGIN} {
    return 0
  }
  replace_cell $name $new
  lassign [cell_slack $name] setup hold
  if {$setup < $::VT_SETUP_MARGIN || $hold < min($hold_before, $::HOLD_MARGIN)} {
    replace_cell $name $old
    return 0
  }
  set ::original($name) [expr {[info exists ::original($name)] ? $::original($name) : $old}]
  return 1
}

proc by_slack {names} {
  set ranked {}
  foreach name $names {
    lappend ranked [list $name [lindex [cell_slack $name] 0]]
  }
  lmap entry [lsort -real -decreasing -index 1 $ranked] {lindex $entry 0}
}

proc flavour_of {name} {
  regexp {_ASAP7_75t_(R|L|SL)$} [[[[ord::get_db_block] findInst $name] getMaster] getName] -> flavour
  return $flavour
}

# SLVT to LVT
# SLVT leaks about ten times as much as LVT, and LVT ten times as much as
# RVT, so every SLVT cell is taken one step first, and only then is each LVT
# cell taken to RVT with the slack that remains.
set slvt {}
foreach name $candidates {
  if {[flavour_of $name] eq "SL"} {
    lappend slvt $name
  }
}
set changed 0
foreach name [by_slack $slvt] {
  incr changed [try_swap $name L]
}
puts "SLVT to LVT: $changed of [llength $slvt]"

# LVT to RVT
set lvt {}
foreach name $candidates {
  if {[flavour_of $name] eq "L"} {
    lappend lvt $name
  }
}
set changed 0
foreach name [by_slack $lvt] {
  incr changed [try_swap $name R]
}
puts "LVT to RVT: $changed of [llength $lvt]"

# paths that miss
# A swap can still slow a path that it does not lie on, by the load that it
# puts on a shared net. Swapped cells on every path that misses, and those
# loading its nets, go back to their first flavour until no path that met
# before misses.
proc restore {name} {
  if {[info exists ::original($name)]} {
    replace_cell $name $::original($name)
    unset ::original($name)
    return 1
  }
  return 0
}

for {set round 1} {$round <= 5} {incr round} {
  set restored 0
  foreach delay {max min} {
    foreach scene $scenes {
      foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
                          -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
          set pin [get_property $point pin]
          if {[get_property $pin is_port]} {
            continue
          }
          incr restored [restore [get_full_name [get_property $pin instance]]]
          foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
            incr restored [restore [get_full_name [get_property $load instance]]]
          }
        }
      }
    }
  }
  puts "round $round: $restored cells back to their first flavour"
  if {!$restored} {
    break
  }
}

# after
report_stage_timing
file rename -force $stage_dir/timing.rpt $stage_dir/timing_after.rpt
report_vt_mix $stage_dir/vt_mix.rpt
report_leakage $stage_dir/power_after.rpt

set swaps [open $stage_dir/swaps.tsv w]
puts $swaps "instance\tbefore\tafter"
foreach name [lsort [array names original]] {
  puts $swaps "$name\t$original($name)\t[[[$block findInst $name] getMaster] getName]"
}
close $swaps
puts "[array size original] cells changed flavour"

# Every scene must end with setup and hold no worse than the closed design,
# or at least at zero, and with no more slew or capacitance faults.
set failures 0
set after [scene_figures]
foreach scene $scenes {
  foreach side {setup hold} index {0 1} {
    set was [lindex [dict get $before $scene] $index]
    set now [lindex [dict get $after $scene] $index]
    if {$now < min($was, 0.0)} {
      puts [format "FAIL %s %s slack %.2f ps, %.2f ps before" $scene $side $now $was]
      incr failures
    }
  }
}
set after_electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
foreach kind {slew capacitance} was $before_electrical now $after_electrical {
  if {$now > $was} {
    puts "FAIL $now $kind faults, $was before"
    incr failures
  }
}

# route and clock figures of the delivered database
# The recovery keeps every wire of the closed database, so the router's
# markers are those of its report.
file copy -force $::env(ROUTER_REPORT) $stage_dir/drc.rpt
report_route_checks $scenes $scenes
report_clock_arrivals clk_core func_slow $stage_dir/clock_arrivals.tsv

if {$failures} {
  error "the recovery leaves $failures timing or electrical faults"
}

save_stage
