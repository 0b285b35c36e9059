source flow/libraries.tcl
read_def $::env(BUILD_DIR)/8_final.def
set spef $::env(BUILD_DIR)/8_final.spef

# CONSTRAINTS
# One mode at one corner, as sign-off times them. With both corners in one
# session the generated clocks' latency mixes them, and the port budgets
# take their reference registers from both. The parasitics are read before
# the constraints, whose budgets look up the mean clock arrival on them,
# and again after, since the timer keeps the nets it has reduced and a
# later set_load does not reach them.
read_spef $spef
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef

# REPORTS
source flow/report_scenes.tcl
report_session final $::env(SIGNOFF_MODE)_$::env(CORNER)
