# The ECO copy is synthesized by the released script. Its extra constraints
# are read just before mapping, after the flow's own and the clock fix.
rename synthesize synthesize_released
proc synthesize {args} {
  read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(ECO_SDC)
  synthesize_released {*}$args
}
source [file join [file dirname [info script]] synth.tcl]
