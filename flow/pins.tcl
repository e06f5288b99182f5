set die [$block getDieArea]
set die_east [expr {double([$die xMax]) / $units}]
set macro_bottom [expr {$macro_y - $halo_y}]

# core clock and reset beside the clock generator at the south-west corner
place_pin -pin_name clk_core -layer [lindex $PIN_VER_LAYERS 0] -location [list $CLOCK_PIN_X 0] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer [lindex $PIN_VER_LAYERS 0] -location [list $RESET_PIN_X 0] -force_to_die_boundary

# streams in on the west edge, below the macro row
set_io_pin_constraint -pin_names {s_vol_* s_desc_*} \
  -region [format "left:%.2f-%.2f" [expr {$CORE_MARGIN + 2}] $macro_bottom]

# streams out on the east edge, below the macro row
set_io_pin_constraint -pin_names {m_blend_* m_res_*} \
  -region [format "right:%.2f-%.2f" [expr {$CORE_MARGIN + 2}] $macro_bottom]

# register port near the register file at the south-west corner, scan along the rest
set register_east [expr {$RESET_PIN_X + 100}]
set_io_pin_constraint -pin_names {reg_* clk_reg rst_reg_n} \
  -region [format "bottom:%.2f-%.2f" [expr {$RESET_PIN_X + 6}] $register_east]
set_io_pin_constraint -pin_names {scan_*} \
  -region [format "bottom:%.2f-%.2f" $register_east [expr {$die_east - $CORE_MARGIN - 2}]]

place_pins -hor_layers $PIN_HOR_LAYERS -ver_layers $PIN_VER_LAYERS
