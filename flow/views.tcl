# PARTITION VIEWS
# One corner per session, because a model written with several corners
# loaded takes the slow clock-to-output at every corner.
source flow/libraries.tcl
read_db $::env(BUILD_DIR)/$::env(VIEW_SOURCE).odb
set block [ord::get_db_block]

# Behind the tree the port budgets count from the registers' mean clock
# arrival and the model carries the tree's insertion. A placed netlist
# still drives thousands of clock pins from one net.
set widest 0
set routed 0
foreach net [$block getNets] {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] == "CLOCK"} {
      incr sinks
    }
  }
  set widest [expr {max($widest, $sinks)}]
  if {[$net getWire] != "NULL"} {
    set routed 1
  }
}
set ::clock_tree_built [expr {$widest <= 64}]

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
# A routed partition is timed on the final extraction, the one that sign-off
# reads. Views timed on the router's own extraction read setup at the top up
# to 5.5 ps worse and hold up to 3.6 ps better than flat timing does.
if {$routed} {
  read_spef $::env(BUILD_DIR)/$::env(VIEW_SOURCE).spef
} else {
  estimate_parasitics -placement
}

set views $::env(BUILD_DIR)/views
set corner [string tolower $::env(VIEW_CORNER)]
write_timing_model -library_name $::env(TOP)_$corner $views/$::env(TOP)_$corner.lib
if {$corner == "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
}
