set usage "usage: tclsh vt_mix.tcl \[-min-rvt PERCENT\] \[-lef CELL_LEF\]... DEF_OR_NETLIST"
set max_slvt 28.0
set min_rvt ""
set file ""
set lefs {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -min-rvt {
            set min_rvt [lindex $argv [incr i]]
        }
        -lef {
            lappend lefs [lindex $argv [incr i]]
        }
        default {
            set file $word
        }
    }
}
if {$file eq "" || ![file readable $file]} {
    puts "FAIL vt_mix: no readable DEF or netlist given ($file)"
    puts $usage
    exit 1
}

set macros {fakeram_256x128}

# cell sizes, for the area by flavour
array set size {}
foreach lef $lefs {
    if {[catch {open $lef} channel]} {
        puts "FAIL vt_mix: cannot read $lef"
        exit 1
    }
    set macro ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            continue
        }
        if {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            set size($macro) [expr {$width * $height}]
            set macro ""
        }
    }
    close $channel
}
set skipped {TAPCELL_* FILLER* DECAP*}

# cell of every instance
set channel [open $file]
set masters {}
set declared ""
set section none
set modules {}
set instances {}
set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
while {[gets $channel line] >= 0} {
    switch -- $section {
        none {
            if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
                set section components
            } elseif {[regexp {^\s*module\s+(\w+)} $line -> name]} {
                lappend modules $name
            } elseif {[regexp {^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(} $line -> master]} {
                if {$master ni $keywords} {
                    lappend instances $master
                }
            }
        }
        components {
            if {[regexp {^\s*END\s+COMPONENTS} $line]} {
                set section done
            } elseif {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
                lappend masters $master
            }
        }
    }
}
close $channel
if {$declared ne ""} {
    if {$section ne "done" || [llength $masters] != $declared} {
        puts "FAIL vt_mix: read [llength $masters] components of the $declared that $file declares"
        exit 1
    }
} else {
    foreach master $instances {
        if {$master ni $modules} {
            lappend masters $master
        }
    }
}
if {![llength $masters]} {
    puts "FAIL vt_mix: no cell found in $file"
    exit 1
}

# count by flavour
array set count {R 0 L 0 SL 0}
array set area {R 0.0 L 0.0 SL 0.0}
set unsized {}
set excluded 0
set unknown {}
foreach master $masters {
    set skip 0
    foreach pattern $skipped {
        if {[string match $pattern $master]} {
            set skip 1
        }
    }
    if {$skip || $master in $macros} {
        incr excluded
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        incr count($flavour)
        if {[llength $lefs]} {
            if {[info exists size($master)]} {
                set area($flavour) [expr {$area($flavour) + $size($master)}]
            } else {
                lappend unsized $master
            }
        }
    } else {
        lappend unknown $master
    }
}
set total [expr {$count(R) + $count(L) + $count(SL)}]
if {[llength $unknown]} {
    puts "FAIL vt_mix: [llength $unknown] cells of no known flavour, such as [lrange [lsort -unique $unknown] 0 4]"
    exit 1
}
if {$total == 0} {
    puts "FAIL vt_mix: no standard cell in $file"
    exit 1
}
if {[llength $unsized]} {
    puts "FAIL vt_mix: [llength $unsized] cells without a size in the LEFs, such as [lrange [lsort -unique $unsized] 0 4]"
    exit 1
}
set total_area [expr {$area(R) + $area(L) + $area(SL)}]

set failures 0
foreach {flavour name} {R RVT L LVT SL SLVT} {
    set share($name) [expr {100.0 * $count($flavour) / $total}]
    if {[llength $lefs]} {
        puts [format "%-5s %7d cells %5.1f%%  %9.1f um2 %5.1f%%" $name $count($flavour) $share($name) \
            $area($flavour) [expr {100.0 * $area($flavour) / $total_area}]]
    } else {
        puts [format "%-5s %7d cells %5.1f%%" $name $count($flavour) $share($name)]
    }
}
puts [format "%-5s %7d cells, %d taps, fill cells and macros left out" total $total $excluded]

if {$share(SLVT) > $max_slvt} {
    puts [format "FAIL slvt_share %.1f%%, at most %.0f%%" $share(SLVT) $max_slvt]
    incr failures
} else {
    puts [format "PASS slvt_share %.1f%%, at most %.0f%%" $share(SLVT) $max_slvt]
}
if {$min_rvt ne ""} {
    if {$share(RVT) < $min_rvt} {
        puts [format "FAIL rvt_share %.1f%%, at least %.0f%%" $share(RVT) $min_rvt]
        incr failures
    } else {
        puts [format "PASS rvt_share %.1f%%, at least %.0f%%" $share(RVT) $min_rvt]
    }
}
exit [expr {$failures ? 1 : 0}]
