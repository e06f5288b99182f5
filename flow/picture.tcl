read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells and macros over the supply straps
save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}] -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
