# The flow's synthesis, with the inner stages written for the proof. The
# stages do not change the netlist.
rename synthesize synthesize_for_flow
proc synthesize {args} {
  synthesize_for_flow {*}$args -stages $::env(EQUIV_STAGES)
}
source tools/synth.tcl
