# MODES BEHIND THE TREE
# Every mode at the slow and fast corners, with the constraints read for
# the built tree, so that port budgets count from the registers' mean clock
# arrival. The first mode takes over the first scene, HI_SS. A mode's
# scenes must exist before its constraints are read, because the budgets
# look up the mean arrival in them.
set ::clock_tree_built 1
set scenes {}
foreach mode {HI LO SHIFT} {
  set_mode $mode
  set ::SIGNOFF_MODE $mode
  if {$mode != "HI"} {
    define_scene ${mode}_SS -mode $mode -liberty $slow_libs
  }
  define_scene ${mode}_FF -mode $mode -liberty $fast_libs
  lappend scenes ${mode}_SS ${mode}_FF
  read_sdc $::env(SDC_FILE)
  if {[info exists ::env(POST_READ_SDC_TCL)]} {
    source $::env(POST_READ_SDC_TCL)
  }
  set_propagated_clock [all_clocks]
}
