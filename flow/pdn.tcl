add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M9 straps
# The drop is mostly in M9. Straps under 0.5 um wide may stand 0.04 um apart
# by the technology LEF, where wider ones need 0.5 um, so narrow straps cover
# more of the layer. The gap of 0.14 um keeps clear of the DRC deck's 120 nm
# rule for straps with short ends. The via stacks from the rails to M9 keep to
# one cut and to metal of the least width, so that they block little of M3 to
# M7 under each strap. The M8 to M9 arrays below keep to three by three cuts,
# so that their middle cut is the one of the stack beneath and no two cuts
# crowd each other (V8 spacing).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $M9_STRAP_WIDTH -pitch $M9_STRAP_PITCH -offset [expr {$M9_STRAP_PITCH / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $STRAP_CUT_PITCH -max_columns $STACK_CUTS \
  -min_width_layers {M3 M4 M5 M6 M7 M8}

# M8 straps
# The rail stacks pass through M8, so each M8 strap lies on a rail of its own
# net, three rows from the strap of the other net, and is narrow enough to
# clear the other net's stacks one row away. The straps are a grid of their
# own, because pdngen takes M8 in the rail grid for the layer that the rails
# must reach and fails to repair every channel (PDN-0179).
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $M8_STRAP_WIDTH -pitch $M8_STRAP_PITCH -offset $M8_STRAP_OFFSET \
  -spacing [expr {3 * 0.27 - $M8_STRAP_WIDTH}] -starts_with POWER
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $STRAP_CUT_PITCH -max_rows 3 -max_columns 3

# SRAM supply pins
# The M4 pins of each bank meet the M9 straps that cross it. Over the banks the
# M8 straps follow the pins instead of the rails: VDD pins repeat every 0.768 um
# from 0.432 um, and VSS pins lie halfway between.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE
add_pdn_stripe -grid sram -layer M8 -width $SRAM_M8_STRAP_WIDTH -pitch $SRAM_M8_STRAP_PITCH -offset 0.432 \
  -spacing [expr {3 * 0.384 - $SRAM_M8_STRAP_WIDTH}] -starts_with POWER
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch $STRAP_CUT_PITCH -max_rows 3 -max_columns 3
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $STRAP_CUT_PITCH -max_columns $STACK_CUTS \
  -min_width_layers {M3 M4 M5 M6 M7 M8}

pdngen
