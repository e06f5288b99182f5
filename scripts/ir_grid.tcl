proc fail {message} {
  puts stderr "ir_grid: $message"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file readable $::env($name)]} {
    fail "$name: cannot read $::env($name)"
  }
  return $::env($name)
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set tech_lef [input_file TECH_LEF]
set def_file [input_file DEF_FILE]
set power_file [input_file POWER_FILE]
set sources_file [input_file SOURCES_FILE]
set rc_file [file join [setting PLATFORM_DIR ""] setRC.tcl]
if {![file readable $rc_file]} {
  fail "PLATFORM_DIR: cannot read $rc_file"
}
set cell_lefs [setting CELL_LEFS ""]
if {$cell_lefs eq ""} {
  fail "CELL_LEFS is not set"
}
foreach lef $cell_lefs {
  if {![file readable $lef]} {
    fail "CELL_LEFS: cannot read $lef"
  }
}
set macro_mw [setting MACRO_MW 0]
set supply_volts [setting SUPPLY_VOLTS 0.7]
set out_dir [setting OUT_DIR .]
set scale_list [setting RESISTANCE_SCALE ""]
foreach value [list $macro_mw $supply_volts] {
  if {![string is double -strict $value]} {
    fail "not a number: $value"
  }
}
file mkdir $out_dir

# layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]

# layer resistance
# The technology LEF gives none, so the platform's RC values are taken as the
# flow takes them, in kohm and um, and a value that the LEF does give is kept.
# They are set without set_layer_rc, which needs a Liberty file: with a cell
# Liberty loaded the solver drew 3.5 times the set power from the grid.
interp create rc
rc eval {
  set values {}
  proc set_layer_rc {args} {
    array set option $args
    foreach kind {-layer -via} {
      if {[info exists option($kind)] && [info exists option(-resistance)]} {
        lappend ::values $option($kind) $option(-resistance)
      }
    }
  }
  proc set_wire_rc {args} {}
}
if {[catch {rc eval [list source $rc_file]} message]} {
  fail "$rc_file: $message"
}
set kit_kohms [rc eval {set values}]
interp delete rc

proc layer_ohms {layer kohms} {
  set ohms [expr {$kohms * 1e3}]
  if {[$layer getType] eq "ROUTING"} {
    set ohms [expr {$ohms * [$layer getWidth] / double($::units)}]
  }
  return $ohms
}

foreach {name kohms} $kit_kohms {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || ![string is double -strict $kohms]} {
    fail "$rc_file: bad value '$name $kohms'"
  }
  if {[$layer getResistance] == 0} {
    $layer setResistance [layer_ohms $layer $kohms]
  }
}

# The platform gives M8 and M9 nothing. They take M7's 0.401 ohm a square,
# which sign-off applies to them too. The kit's extraction rules give 0.338
# and 0.356 ohm a square, so the drop reads a little high against those.
foreach name {M8 M9} {
  set layer [$tech findLayer $name]
  if {[$layer getResistance] == 0} {
    $layer setResistance [[$tech findLayer M7] getResistance]
  }
}

# trial scaling, pairs of layer and factor
foreach {name factor} $scale_list {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || $layer eq "" || ![string is double -strict $factor]} {
    fail "RESISTANCE_SCALE: bad pair '$name $factor'"
  }
  $layer setResistance [expr {[$layer getResistance] * $factor}]
}

foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getRoutingLevel] <= 9} {
    lappend resistance_text "[$layer getName] [format %.4g [$layer getResistance]]"
  }
}
puts "resistance (ohm a square, ohm a cut): [join $resistance_text {, }]"

# supply nets
set supply_nets {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER"} {
    dict set supply_nets [$net getName] $supply_volts
  } elseif {$type eq "GROUND"} {
    dict set supply_nets [$net getName] 0.0
  }
}
if {[dict size $supply_nets] == 0} {
  fail "$def_file has no supply net"
}
dict for {name volts} $supply_nets {
  set_pdnsim_net_voltage -net $name -voltage $volts
}

# instance power
# Each line gives instance, cell, internal, switching, leakage and total
# power in W. Every placed instance must have its line.
set handle [open $power_file]
set header [gets $handle]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "$power_file: unexpected header '$header'"
}
set line_number 1
set watts [dict create]
while {[gets $handle line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    fail "$power_file line $line_number: [llength $fields] fields"
  }
  foreach value [lrange $fields 2 5] {
    if {![string is double -strict $value]} {
      fail "$power_file line $line_number: bad power '$value'"
    }
  }
  dict set watts [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 5]]
}
close $handle

set scene [sta::cmd_scene]
set total_w 0.0
set macro_count 0
set missing {}
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  if {![dict exists $watts $name]} {
    lappend missing $name
    continue
  }
  incr matched
  lassign [dict get $watts $name] cell power
  if {$cell ne [$master getName]} {
    fail "$power_file: $name is $cell there and [$master getName] in the layout"
  }
  if {[$master isBlock]} {
    set power [expr {$power + $macro_mw * 1e-3}]
    incr macro_count
  }
  set total_w [expr {$total_w + $power}]
  psm::set_inst_power $inst $scene $power
}
if {[llength $missing]} {
  fail "$power_file: no power for [llength $missing] instances, first [lindex $missing 0]"
}
if {$matched != [dict size $watts]} {
  fail "$power_file: [expr {[dict size $watts] - $matched}] instances are not in the layout"
}
puts [format "power: %.2f mW over %d instances, %d macros with %.3g mW added each" \
  [expr {$total_w * 1e3}] $matched $macro_count $macro_mw]

# feed points
# Lines are comments, the [power] table, or sources.NET = [["LAYER", x, y], ...]
# in um, on one line.
set point_pattern {\[\s*"([A-Za-z0-9_]+)"\s*,\s*(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)\s*,\s*(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)\s*\]}
set sources [dict create]
set handle [open $sources_file]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  set text [string trim $line]
  if {$text eq "" || [string index $text 0] eq "#" || $text eq {[power]}} {
    continue
  }
  if {![regexp {^sources\.([A-Za-z0-9_]+)\s*=\s*\[(.*)\]$} $text -> net_name items]} {
    fail "$sources_file line $line_number: not understood"
  }
  set rest [string trim [regsub -all $point_pattern $items {}]]
  if {[string trim $rest ", "] ne ""} {
    fail "$sources_file line $line_number: not understood near '[string range $rest 0 40]'"
  }
  set points [regexp -all -inline $point_pattern $items]
  if {[llength $points] == 0} {
    fail "$sources_file line $line_number: no points for $net_name"
  }
  foreach {all layer x y} $points {
    dict lappend sources $net_name [list $layer $x $y]
  }
}
close $handle
dict for {net_name points} $sources {
  if {![dict exists $supply_nets $net_name]} {
    fail "$sources_file: $net_name is not a supply net of the layout"
  }
}

# The solver feeds a net over its block pins, so the strap pins are removed
# (the straps stay as special wires) and one pin holds a box at each feed
# point. The solver drops a pin box that holds none of its nodes without a
# word, and its nodes on the top straps stand up to 0.8 um apart, so each box
# spans the strap's width and 0.82 um along it. A point must lie on a wire of
# its own net.
set feed_length [expr {round(0.82 * $units)}]

proc layer_wires {net layer} {
  set wires {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $wires
}

proc feed_box {wires x y} {
  foreach wire $wires {
    lassign $wire x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    set half_x [expr {$x1 - $x0 > $y1 - $y0 ? $::feed_length / 2 : ($x1 - $x0) / 2}]
    set half_y [expr {$x1 - $x0 > $y1 - $y0 ? ($y1 - $y0) / 2 : $::feed_length / 2}]
    return [list [expr {max($x - $half_x, $x0)}] [expr {max($y - $half_y, $y0)}] \
      [expr {min($x + $half_x, $x1)}] [expr {min($y + $half_y, $y1)}]]
  }
  return {}
}

dict for {net_name volts} $supply_nets {
  if {![dict exists $sources $net_name]} {
    fail "$sources_file: no feed points for $net_name"
  }
  set net [$block findNet $net_name]
  set wires [dict create]
  set boxes {}
  foreach point [dict get $sources $net_name] {
    lassign $point layer_name x_um y_um
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || $layer eq ""} {
      fail "$sources_file: no layer $layer_name"
    }
    if {![dict exists $wires $layer_name]} {
      dict set wires $layer_name [layer_wires $net $layer]
    }
    set x [expr {round($x_um * $units)}]
    set y [expr {round($y_um * $units)}]
    set box [feed_box [dict get $wires $layer_name] $x $y]
    if {$box eq {}} {
      fail "$sources_file: $net_name point ($x_um, $y_um) is on no $layer_name wire of $net_name"
    }
    lappend boxes [list $layer $box]
  }
  dict set feed_boxes $net_name $boxes
  set terms [$net getBTerms]
  foreach term $terms {
    foreach pin [$term getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  if {[llength $terms] == 0} {
    set term [odb::dbBTerm_create $net $net_name]
  } else {
    set term [lindex $terms 0]
  }
  set pin [odb::dbBPin_create $term]
  foreach item $boxes {
    odb::dbBox_create $pin [lindex $item 0] {*}[lindex $item 1]
  }
  $pin setPlacementStatus FIRM
  puts "$net_name: [llength $boxes] feed points"
}

# static drop
# The worst drop is read at the instance pins, from the solver's voltage file.
dict for {net_name volts} $supply_nets {
  set voltage_file [file join $out_dir $net_name.voltage.csv]
  set current_file [file join $out_dir $net_name.current.csv]
  file delete $voltage_file
  if {[catch {analyze_power_grid -net $net_name -voltage_file $voltage_file -enable_em -em_outfile $current_file} message]} {
    fail "$net_name: analysis failed: $message"
  }
  if {![file exists $voltage_file]} {
    fail "$net_name: the analysis wrote no voltage file"
  }
  set handle [open $voltage_file]
  gets $handle
  set worst -1.0
  set pins 0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst_name term layer x y voltage
    if {![string is double -strict $voltage]} {
      fail "$voltage_file: unparsed line '$line'"
    }
    incr pins
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_text "$inst_name ($x, $y)"
    }
  }
  close $handle
  if {$pins == 0} {
    fail "$voltage_file: no pins"
  }
  puts [format "drop %s: %.3f %% of %.2f V, %.2f mV at %s over %d pins" $net_name \
    [expr {100.0 * $worst / $supply_volts}] $supply_volts [expr {1e3 * $worst}] $worst_text $pins]

  # current of each feed point, over the segments that leave its box
  set feeds {}
  set feed_layers {}
  foreach item [dict get $feed_boxes $net_name] {
    lassign $item layer box
    lappend feeds [list [$layer getName] {*}[lmap value $box {expr {double($value) / $units}}]]
    lappend feed_layers [$layer getName]
  }
  set feed_amps [lrepeat [llength $feeds] 0.0]
  set handle [open $current_file]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
    if {![string is double -strict $amps]} {
      fail "$current_file: unparsed line '$line'"
    }
    if {$layer0 ni $feed_layers && $layer1 ni $feed_layers} {
      continue
    }
    set index 0
    foreach feed $feeds {
      lassign $feed layer bx0 by0 bx1 by1
      set inside0 [expr {$layer0 eq $layer && $x0 >= $bx0 && $x0 <= $bx1 && $y0 >= $by0 && $y0 <= $by1}]
      set inside1 [expr {$layer1 eq $layer && $x1 >= $bx0 && $x1 <= $bx1 && $y1 >= $by0 && $y1 <= $by1}]
      if {$inside0 != $inside1} {
        lset feed_amps $index [expr {[lindex $feed_amps $index] + $amps}]
      }
      incr index
    }
  }
  close $handle
  set index 0
  foreach amps $feed_amps {
    if {$amps <= 0} {
      lassign [lindex $feeds $index] layer bx0 by0 bx1 by1
      fail "$net_name: the feed point at ([expr {($bx0 + $bx1) / 2}], [expr {($by0 + $by1) / 2}]) carries no current"
    }
    incr index
  }
  puts [format "feed %s: %.2f mA in all, %.2f to %.2f mA a point" $net_name \
    [expr {1e3 * [tcl::mathop::+ {*}$feed_amps]}] [expr {1e3 * [lindex [lsort -real $feed_amps] 0]}] \
    [expr {1e3 * [lindex [lsort -real $feed_amps] end]}]]
}
