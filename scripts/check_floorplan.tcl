set def_file $::env(DEF_FILE)
set lef_files $::env(LEF_FILES)
set settings_file $::env(FLOW_SETTINGS)
set require_chains [expr {[info exists ::env(REQUIRE_CHAINS)] && $::env(REQUIRE_CHAINS)}]

# targets
set start_utilization 63.0
set start_range {62.0 64.0}
# The outline is sized for 63% at the floorplan. The scan swap and placement repair add up to
# 8 points by the placed design, so the band is wider above the target than below it.
set utilization_range {61.0 71.0}
set ratio_range {1.4 1.6}
set macro_master fakeram_256x128
set macro_count 12
set group_count 6
set channel_least 10.0
set abut_tolerance 0.1
set corner_reach 20.0
set top_signal_layer M7
set chain_count 16
set chain_spread 0.05

set failures 0

proc report {status item text} {
    puts [format "%-4s %-24s %s" $status $item $text]
    if {$status eq "FAIL"} {
        incr ::failures
    }
}

proc microns {value} {
    expr {double($value) / $::units}
}

proc rect_text {rect} {
    format "(%.2f %.2f) (%.2f %.2f)" [microns [$rect xMin]] [microns [$rect yMin]] \
        [microns [$rect xMax]] [microns [$rect yMax]]
}

# settings
interp create settings
settings eval {
    proc unknown {args} {
        return ""
    }
    proc set_routing_layers {args} {
        set at [lsearch $args -signal]
        if {$at >= 0} {
            set ::routing_layers_signal [lindex $args [expr {$at + 1}]]
        }
    }
}
if {[catch {settings eval [list source $settings_file]} message]} {
    report FAIL settings "$settings_file could not be read: $message"
}

proc setting {name} {
    if {[settings eval [list info exists ::$name]]} {
        return [settings eval [list set ::$name]]
    }
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}

# design
foreach lef $lef_files {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]

# utilization
set cell_area 0.0
set macros {}
set standard_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend standard_cells $inst
    }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
lassign $utilization_range low high
set status [expr {$utilization >= $low && $utilization <= $high ? "PASS" : "FAIL"}]
report $status utilization [format "%.1f%% of the core (%.0f of %.0f um2), band %.0f to %.0f%%" \
    $utilization $cell_area $core_area $low $high]

# The outline is fixed, so the starting utilization follows the netlist.
set start_file [expr {[info exists ::env(START_FILE)] ? $::env(START_FILE) : ""}]
if {$start_file eq "" || [catch {open $start_file} handle]} {
    report FAIL start_utilization "no floorplan report '$start_file'"
} else {
    set line [string trim [read $handle]]
    close $handle
    if {![regexp {^start_utilization ([0-9.]+) ([0-9.]+) ([0-9.]+)$} $line -> start placed area]} {
        report FAIL start_utilization "unparsed line '$line' in $start_file"
    } else {
        lassign $start_range low high
        set status [expr {$start >= $low && $start <= $high ? "PASS" : "FAIL"}]
        report $status start_utilization [format "%.1f%% at the floorplan (%.0f of %.0f um2), target %.0f%%, band %.0f to %.0f%%" \
            $start $placed $area $start_utilization $low $high]
    }
}

# outline
set ratio [expr {$core_width / $core_height}]
lassign $ratio_range low high
set status [expr {$ratio >= $low && $ratio <= $high ? "PASS" : "FAIL"}]
report $status outline [format "core %.2f x %.2f um, ratio %.2f:1, range %.1f to %.1f" \
    $core_width $core_height $ratio $low $high]

# macros
set foreign {}
set outside {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $macro_master} {
        lappend foreign [$inst getName]
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
if {[llength $macros] == $macro_count && ![llength $foreign]} {
    report PASS macro_count "[llength $macros] $macro_master"
} else {
    report FAIL macro_count "[llength $macros] macros, [llength $foreign] of another master ([join $foreign]), $macro_count wanted"
}
if {[llength $outside]} {
    report FAIL macro_inside "outside the core [rect_text $core]: [join $outside]"
} else {
    report PASS macro_inside "every macro lies inside the core"
}

# macro row
set row_height [microns [[[lindex [$block getRows] 0] getBBox] dy]]
set row {}
foreach inst $macros {
    lappend row [list [microns [[$inst getBBox] xMin]] $inst]
}
set row [lsort -real -index 0 $row]
set gaps {}
foreach entry $row {
    set inst [lindex $entry 1]
    lappend gaps [expr {[microns [$core yMax]] - [microns [[$inst getBBox] yMax]]}]
}
set worst_gap [tcl::mathfunc::max 0.0 {*}$gaps]
set status [expr {[llength $row] && $worst_gap <= $row_height ? "PASS" : "FAIL"}]
report $status macro_north [format "largest gap below the north edge %.3f um, at most one row (%.3f um)" \
    $worst_gap $row_height]

# mirrored pairs around channels
set group_faults {}
set channels {}
if {[llength $row] != 2 * $group_count} {
    lappend group_faults "[llength $row] macros in the row"
} else {
    for {set group 0} {$group < $group_count} {incr group} {
        set west [lindex $row [expr {2 * $group}] 1]
        set east [lindex $row [expr {2 * $group + 1}] 1]
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
            lappend group_faults "group $group is [$west getOrient] [$east getOrient]"
        }
        set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        lappend channels [format %.2f $channel]
        if {$channel < $channel_least} {
            lappend group_faults [format "channel %d is %.2f um" $group $channel]
        }
        if {$group > 0} {
            set previous [lindex $row [expr {2 * $group - 1}] 1]
            set gap [microns [expr {[[$west getBBox] xMin] - [[$previous getBBox] xMax]}]]
            if {abs($gap) > $abut_tolerance} {
                lappend group_faults [format "groups %d and %d are %.2f um apart" [expr {$group - 1}] $group $gap]
            }
        }
    }
}
if {[llength $group_faults]} {
    report FAIL macro_groups [join $group_faults ", "]
} else {
    report PASS macro_groups "six MY-channel-R0 groups abut, channels [join $channels] um"
}

# bank order
set moving_east -1e9
set fixed_west 1e9
set moving 0
set fixed 0
foreach inst $macros {
    set box [$inst getBBox]
    if {[string match *u_mbank_* [$inst getName]]} {
        incr moving
        set moving_east [expr {max($moving_east, [microns [$box xMax]])}]
    } elseif {[string match *u_fbank_* [$inst getName]]} {
        incr fixed
        set fixed_west [expr {min($fixed_west, [microns [$box xMin]])}]
    }
}
if {$moving == 9 && $fixed == 3 && $moving_east <= $fixed_west} {
    report PASS bank_order [format "moving banks end at x %.2f, fixed banks start at x %.2f" $moving_east $fixed_west]
} else {
    report FAIL bank_order [format "%d moving and %d fixed banks, moving banks end at x %.2f, fixed banks start at x %.2f" \
        $moving $fixed $moving_east $fixed_west]
}

# keep-outs
set halo_setting [setting MACRO_PLACE_HALO]
set halo_boxes {}
foreach inst $macros {
    set halo [$inst getHalo]
    set box [$inst getBBox]
    if {$halo ne "NULL"} {
        lappend halo_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } elseif {$halo_setting ne ""} {
        lassign $halo_setting halo_x halo_y
        set halo_x [expr {round($halo_x * $units)}]
        set halo_y [expr {round($halo_y * $units)}]
        lappend halo_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
}
if {![llength $halo_boxes]} {
    report PASS keep_out "the flow sets no halo, and placement legality keeps cells off the macros"
} else {
    set intruders 0
    foreach inst $standard_cells {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        foreach halo $halo_boxes {
            lassign $halo x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                incr intruders
                break
            }
        }
    }
    set status [expr {$intruders == 0 ? "PASS" : "FAIL"}]
    report $status keep_out "$intruders cells inside the halos of [llength $halo_boxes] macros (setting '$halo_setting')"
}

# pin sides
proc pin_side {bterm} {
    set box [$bterm getBBox]
    set distances [list \
        west [expr {[$box xMin] - [$::die xMin]}] \
        east [expr {[$::die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$::die yMin]}] \
        north [expr {[$::die yMax] - [$box yMax]}]]
    set side ""
    set nearest ""
    foreach {name distance} $distances {
        if {$nearest eq "" || $distance < $nearest} {
            set side $name
            set nearest $distance
        }
    }
    return $side
}

set interfaces {
    volume_stream west {s_vol_*}
    descriptors west {s_desc_*}
    blended_stream east {m_blend_*}
    results east {m_res_*}
    register_port south {reg_* clk_reg rst_reg_n}
    scan south {scan_*}
    core_clock south {clk_core rst_core_n}
}
set unassigned {}
set placed_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set known 0
    foreach {interface side patterns} $interfaces {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict lappend placed_pins $interface $bterm
                set known 1
                break
            }
        }
        if {$known} {
            break
        }
    }
    if {!$known} {
        lappend unassigned $name
    }
}
foreach {interface side patterns} $interfaces {
    set pins [expr {[dict exists $placed_pins $interface] ? [dict get $placed_pins $interface] : {}}]
    set wrong {}
    foreach bterm $pins {
        if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} || [pin_side $bterm] ne $side} {
            lappend wrong [$bterm getName]
        }
    }
    if {![llength $pins]} {
        report FAIL pins_$interface "no pin matches $patterns"
    } elseif {[llength $wrong]} {
        report FAIL pins_$interface "[llength $wrong] of [llength $pins] pins are not on the $side edge: [lrange $wrong 0 7]"
    } else {
        report PASS pins_$interface "[llength $pins] pins on the $side edge"
    }
}
if {[llength $unassigned]} {
    report FAIL pins_unassigned "pins of no interface: [lrange $unassigned 0 7]"
}

set far {}
set reach {}
foreach name {clk_core rst_core_n} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend far "$name missing"
        continue
    }
    set box [$bterm getBBox]
    set distance [microns [expr {[$box xMax] - [$die xMin]}]]
    lappend reach [format "%s %.2f um" $name $distance]
    if {$distance > $corner_reach} {
        lappend far $name
    }
}
if {[llength $far]} {
    report FAIL clock_corner "beyond $corner_reach um of the south-west corner: [join $far ", "] ([join $reach ", "])"
} else {
    report PASS clock_corner "[join $reach ", "] from the south-west corner"
}

# routing layers
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set signal_layers [setting MAX_ROUTING_LAYER]
if {$signal_layers eq ""} {
    set signal_layers [lindex [split [settings eval {
        expr {[info exists ::routing_layers_signal] ? $::routing_layers_signal : ""}
    }] -] end]
}
if {$signal_layers eq ""} {
    report FAIL routing_layers "the flow's settings give no top signal layer (MAX_ROUTING_LAYER or set_routing_layers -signal)"
} elseif {$signal_layers ne $top_signal_layer} {
    report FAIL routing_layers "signals are routed up to $signal_layers, the top signal layer is $top_signal_layer"
} else {
    report PASS routing_layers "signals are routed up to $signal_layers"
}

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins "[$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
set high_nets {}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set layer [odb::dbWirePathShape_layer_get $shape]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend high_nets "[$net getName] on [$layer getName]"
                break
            }
        }
    }
}
if {[llength $high_pins] || [llength $high_nets]} {
    report FAIL top_layer "above $top_signal_layer: [lrange [concat $high_pins $high_nets] 0 7]"
} else {
    report PASS top_layer "no signal pin, and no wire of $routed routed nets, above $top_signal_layer"
}

# scan chains
proc is_scan_flop {master} {
    expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

proc single_output {inst} {
    set inputs 0
    set output ""
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            set output $iterm
        }
    }
    expr {$inputs == 1 ? $output : ""}
}

proc scan_output {inst} {
    foreach name {QN Q} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Follows scan_in through scan flops to a scan_out port. Between two flops the link may pass
# buffers and inverters that repair put in, beside side branches, so each link is searched
# breadth first through single-input cells. Returns the number of flops, or -1 where the chain breaks.
proc link_end {net} {
    set frontier [list $net]
    set seen [dict create $net 1]
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set next_frontier {}
        foreach candidate $frontier {
            foreach other [$candidate getBTerms] {
                if {[string match scan_out* [$other getName]]} {
                    return [list port $other]
                }
            }
            foreach iterm [$candidate getITerms] {
                if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [[$iterm getInst] getMaster]]} {
                    return [list flop [$iterm getInst]]
                }
            }
            foreach iterm [$candidate getITerms] {
                if {[$iterm isInputSignal]} {
                    set output [single_output [$iterm getInst]]
                    if {$output ne "" && [$output getNet] ne "NULL" && ![dict exists $seen [$output getNet]]} {
                        dict set seen [$output getNet] 1
                        lappend next_frontier [$output getNet]
                    }
                }
            }
        }
        set frontier $next_frontier
    }
    return {}
}

# The register domain's clock comes from the test clock mux through gates and buffers.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return core
        }
        set source [$driver getInst]
        if {[string match u_clock_mux.* [$source getName]]} {
            return register
        }
        set next "NULL"
        foreach pin {CLK A} {
            set input [$source findITerm $pin]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return core
}

proc chain_length {bterm} {
    set net [$bterm getNet]
    set flops 0
    while {$flops < 1000000} {
        lassign [link_end $net] kind object
        if {$kind eq "port"} {
            return $flops
        }
        if {$kind ne "flop"} {
            return -1
        }
        if {$flops == 0} {
            set ::chain_head([$bterm getName]) $object
        }
        set ::chain_tail([$bterm getName]) $object
        set output [scan_output $object]
        if {$output eq ""} {
            return -1
        }
        incr flops
        set net [$output getNet]
    }
    return -1
}

set scan_flops 0
foreach inst $standard_cells {
    if {[is_scan_flop [$inst getMaster]]} {
        incr scan_flops
    }
}
set driving_inputs 0
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]]} {
        incr driving_inputs
    }
}
if {$driving_inputs == 0 && !$require_chains} {
    puts [format "%-4s %-24s %s" N/A scan_chains "not stitched yet: no scan_in port drives a cell ($scan_flops scan flops)"]
} else {
    set lengths {}
    set broken {}
    foreach bterm [$block getBTerms] {
        if {[string match scan_in* [$bterm getName]]} {
            set length [chain_length $bterm]
            if {$length < 0} {
                lappend broken [$bterm getName]
            } else {
                lappend lengths $length
            }
        }
    }
    if {[llength $broken] || [llength $lengths] != $chain_count} {
        report FAIL scan_chains "[llength $lengths] whole chains of $chain_count, broken at [lrange $broken 0 7], $scan_flops scan flops"
    } else {
        set longest [tcl::mathfunc::max {*}$lengths]
        set shortest [tcl::mathfunc::min {*}$lengths]
        set spread [expr {$shortest > 0 ? double($longest - $shortest) / $shortest : 1.0}]
        set status [expr {$spread <= $chain_spread ? "PASS" : "FAIL"}]
        report $status scan_chains [format "%d chains of %d to %d flops, spread %.1f%% (at most %.0f%%), %d scan flops" \
            $chain_count $shortest $longest [expr {100 * $spread}] [expr {100 * $chain_spread}] $scan_flops]

        # A register-domain flop at either end of a chain meets the scan port
        # through the hold buffers of shift.
        set register_ends {}
        foreach port [lsort [array names ::chain_head]] {
            foreach end [list $::chain_head($port) $::chain_tail($port)] {
                if {[clock_domain $end] eq "register"} {
                    lappend register_ends "$port [$end getName]"
                }
            }
        }
        set status [expr {[llength $register_ends] ? "FAIL" : "PASS"}]
        report $status chain_ends [format "%d chain ends in the register domain %s" \
            [llength $register_ends] [lrange $register_ends 0 3]]
    }
}

# supply connections
set supply_pins 0
set loose_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose_pins]} {
    report FAIL supply_pins "[llength $loose_pins] of $supply_pins supply pins off their net: [lrange $loose_pins 0 7]"
} else {
    report PASS supply_pins "$supply_pins supply pins on nets of their kind"
}

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: passed"
exit 0
