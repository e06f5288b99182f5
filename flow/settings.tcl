# floorplan
# outline of the RTL freeze, 1.56:1, in whole sites and sets of eight rows
set CORE_WIDTH 265.734
set CORE_HEIGHT 170.64
set CORE_MARGIN 2.16
set MACRO_ROW_END 1.0
set MACRO_CHANNEL_LEAST 10.0
set MACRO_PLACE_HALO {1.0 1.0}
set CHANNEL_MAX_DENSITY 40
set TAP_DISTANCE 25

# pins
set PIN_HOR_LAYERS {M4 M6}
set PIN_VER_LAYERS {M5 M7}
set CLOCK_PIN_X 5.0
set RESET_PIN_X 9.0

# power grid
set M9_STRAP_WIDTH 0.46
set M9_STRAP_PITCH 1.2
set M8_STRAP_WIDTH 0.40
set M8_STRAP_PITCH 1.62
set M8_STRAP_OFFSET 0.81
set SRAM_M8_STRAP_WIDTH 0.48
set SRAM_M8_STRAP_PITCH 2.304
set STRAP_CUT_PITCH 0.114
set STACK_CUTS 1

# placement
set PLACE_DENSITY 0.62

# clock tree
set CLOCK_TRUNK_CELL BUFx16f_ASAP7_75t_L
set CLOCK_TRUNK_STEP 60.0
set CLOCK_TRUNK_LAYERS M6-M7
set CLOCK_BUFFERS {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CLOCK_MAX_SKEW 40
set CLOCK_SRAM_CELL BUFx4_ASAP7_75t_L
set CLOCK_SRAM_DROP 3.0
set CLOCK_SRAM_GATE_GAP 1.6
set CLOCK_SRAM_GATE_CELL ICGx4_ASAP7_75t_L
set CLOCK_SRAM_CANDIDATES 60
set HOLD_MARGIN 20

# routing
# M1 carries pin access only, as in the platform's own setup. A router jog on
# M1 over a cell pin left a V0 narrower than its M1 (V0.M1.AUX.3).
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7

# ECO
# The ECO repairs on extracted wires, which read within a few ps of
# sign-off, so it keeps half the hold margin of the flow's repairs.
set ECO_SETUP_MARGIN 3
set ECO_HOLD_MARGIN 10
set ECO_HOLD_CELL BUFx2_ASAP7_75t_R
set ECO_SETUP_GUARD 40

# fill
set FILL_CELLS {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
