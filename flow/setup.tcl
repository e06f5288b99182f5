set top $::env(TOP)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
}
# From the clock tree on, hold is repaired at the fast corner while setup is
# met at the slow one. The SRAM's one view serves both.
if {[info exists ::env(FAST_LIBS)]} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}
if {![info exists ::env(INPUT_DB)]} {
  read_verilog $::env(INPUT_NETLIST)
  link_design $top
}

read_sdc $::env(FLOW_SDC)

# wire values
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# These are the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(PNR_DONT_USE)

source $::env(FLOW_SETTINGS)
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
}

proc save_stage {} {
  write_db $::stage_dir/$::top.odb
  write_def $::stage_dir/$::top.def
  write_verilog $::stage_dir/$::top.v
}

proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    source $::env(FLOW_HOOKS)/$name.tcl
  }
}

proc is_physical_only {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST} \
    || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]}
}

proc report_vt_mix {file} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set report [open $file w]
  foreach {vt name} {R RVT L LVT SL SLVT} {
    set line [format "%-5s %7d %6.1f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
    puts $report $line
    puts $line
  }
  puts $report [format "%-5s %7d" total $total]
  close $report
}

proc report_utilization {file} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set areas [dict create cells 0.0 taps 0.0 macros 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict set areas taps [expr {[dict get $areas taps] + $area}]
    } elseif {![is_physical_only $master]} {
      dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
  }
  set used [tcl::mathop::+ {*}[dict values $areas]]
  set report [open $file w]
  foreach line [list \
    [format "core      %10.1f um2  %.2f x %.2f um" $core_area [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}]] \
    [format "cells     %10.1f um2" [dict get $areas cells]] \
    [format "taps      %10.1f um2" [dict get $areas taps]] \
    [format "macros    %10.1f um2" [dict get $areas macros]] \
    [format "utilization %.1f%%" [expr {100.0 * $used / $core_area}]]] {
    puts $report $line
    puts $line
  }
  close $report
}

proc report_stage_timing {} {
  set report [open $::stage_dir/timing.rpt w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set line [format "%-8s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    puts $report $line
    puts $line
  }
  close $report
}

# late arrival of a rising clock edge at a pin, or nothing where none comes
proc clock_arrival {clock corner pin} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return {}
  }
  list $early $late
}

# Arrival of the clock edge at every register and SRAM clock pin. The spread
# is taken midway between early and late, so that it leaves out the derates.
proc report_clock_arrivals {clock corner file} {
  set block [ord::get_db_block]
  set report [open $file w]
  puts $report "pin\tkind\tearly_ps\tlate_ps"
  set lates {}
  set earlies {}
  set middles {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set arrival [clock_arrival $clock $corner $pin]
    if {![llength $arrival]} {
      continue
    }
    lassign $arrival early late
    set inst [$block findInst [get_full_name [$pin instance]]]
    set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
    puts $report "[get_full_name $pin]\t$kind\t$early\t$late"
    lappend earlies $early
    lappend lates $late
    lappend middles [expr {($early + $late) / 2}]
  }
  set line [format "%s at %s: %d clock pins, early %.1f to late %.1f ps, midway %.1f to %.1f ps, spread %.1f ps" \
    $clock $corner [llength $lates] [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates] \
    [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] \
    [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]]
  puts $report "# $line"
  puts $line
  close $report
}

# figures for the check of the routed design, worst over the given scenes
proc report_route_checks {setup_scenes hold_scenes} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set markers 0
  if {[file exists $::stage_dir/drc.rpt]} {
    set drc [open $::stage_dir/drc.rpt]
    foreach line [split [read $drc] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $drc
  }
  set setup [tcl::mathfunc::min {*}[lmap scene $setup_scenes {worst_slack -max -scene $scene}]]
  set hold [tcl::mathfunc::min {*}[lmap scene $hold_scenes {worst_slack -min -scene $scene}]]
  set checks [open $::stage_dir/route_checks.rpt w]
  puts $checks "unrouted_nets $unrouted"
  puts $checks "router_violations $markers"
  puts $checks [format "setup_slack_ps %.1f" $setup]
  puts $checks [format "hold_slack_ps %.1f" $hold]
  close $checks
}
