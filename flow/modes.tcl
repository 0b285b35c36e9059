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

  # With both corners in one session a generated clock's latency mixes them:
  # the forwarded clock read 50 ps behind its transmit registers at FF where
  # one corner alone gives about 10, and hold repair padded every phy_tx bit
  # by 100 ps at SS. The forwarded clock is placed on the tree by design,
  # so repair leaves its ports alone, and they are judged a corner at a
  # time by flat timing and sign-off.
  set forwarded_ports [get_ports -quiet {phy_tx[*] phy_ctl_phase[*] phy_ctl_vref[*] phy_tx_m* phy_ctl_m*}]
  if {[llength [get_clocks -quiet TXCLK*]] > 0 && [llength $forwarded_ports] > 0} {
    set_false_path -to $forwarded_ports
  }
}
