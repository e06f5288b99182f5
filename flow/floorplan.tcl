source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set site [[lindex [[lindex [$db getLibs] 0] getSites] 0] getName]
set site_width 0.054
set row_height 0.27

# area to place, with each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1} scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set macro_names {}
foreach pattern {u_mbank_* u_fbank_*} {
  set banks [get_cells -filter "ref_name == fakeram_256x128" $pattern]
  lappend macro_names {*}[lsort [lmap bank $banks {get_full_name $bank}]]
}
if {[llength $macro_names] != 12} {
  error "expected 12 SRAMs, found [llength $macro_names]: $macro_names"
}
set macro_master [[$block findInst [lindex $macro_names 0]] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $units}]
set macro_height [expr {double([$macro_master getHeight]) / $units}]

# outline
# The outline was fixed at the RTL freeze, at 63% starting utilization of the
# frozen netlist, so a later netlist moves the utilization and not the outline.
set width $CORE_WIDTH
set height $CORE_HEIGHT
puts [format "core %.3f x %.3f um, ratio %.2f, %.0f um2 of cells, %.0f um2 of macros" \
  $width $height [expr {$width / $height}] $cell_area $macro_area]

set die_width [expr {$width + 2 * $CORE_MARGIN}]
set die_height [expr {$height + 2 * $CORE_MARGIN}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$CORE_MARGIN + $width}] [expr {$CORE_MARGIN + $height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# macro row
# Six groups of [MY bank, channel, R0 bank] abut from west to east, so each
# channel takes the pins of two banks. The group pitch is a whole number of
# sites, and the channels share what the core width leaves over.
set group_pitch [expr {$site_width * floor(($width - 2 * $MACRO_ROW_END) / 6 / $site_width)}]
set channel [expr {$group_pitch - 2 * $macro_width}]
set row_west [expr {$CORE_MARGIN + $site_width * round($MACRO_ROW_END / $site_width)}]
set macro_y [expr {$CORE_MARGIN + $height - $macro_height}]
set channels {}
foreach name $macro_names index [lsearch -all $macro_names *] {
  set group [expr {$index / 2}]
  set west [expr {$row_west + $group * $group_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $west $macro_y] -orientation MY -exact
  } else {
    set x [expr {$west + $macro_width + $channel}]
    place_macro -macro_name $name -location [list $x $macro_y] -orientation R0 -exact
    lappend channels [list [expr {$west + $macro_width}] $macro_y $x [expr {$macro_y + $macro_height}]]
  }
}
puts [format "channels %.3f um, group pitch %.3f um" $channel $group_pitch]

# The channels hold the read registers and the hold buffers on the macro
# inputs, so placement fills them only partly. The blockages stop two tap
# widths short of the halos, so that no end cap lies under them.
lassign $MACRO_PLACE_HALO halo_x halo_y
set end_cap [expr {$halo_x + 2 * 0.108}]
foreach box $channels {
  lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
  set margin [expr {round($end_cap * $units)}]
  set blockage [odb::dbBlockage_create $block [expr {$x0 + $margin}] $y0 [expr {$x1 - $margin}] $y1]
  $blockage setMaxDensity $CHANNEL_MAX_DENSITY
}

# taps
tapcell -distance $TAP_DISTANCE \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/pdn.tcl
source [file dirname [info script]]/scan_swap.tcl

# starting utilization, with the taps and the scan flops in place
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set start_file [open $stage_dir/start_utilization.rpt w]
puts $start_file [format "start_utilization %.2f %.1f %.1f" \
  [expr {100.0 * $placed_area / $width / $height}] $placed_area [expr {$width * $height}]]
close $start_file

report_utilization $stage_dir/utilization.rpt
run_hook floorplan
save_stage
