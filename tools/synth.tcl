# LIBRARIES
set_thread_count $::env(THREADS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# No scan twin exists for DFFHQx4, and the scan swap after the floorplan
# turns every DFFHQN into an SDFH, so only those flops may be mapped.
set_dont_use $::env(DONT_USE_CELLS)

# DESIGN
set rtl_options [list -top $::env(TOP)]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options $::env(SYNTH_FILES)

# Registers pair by name with the RTL for the sign-off checks, and none
# may hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# The port budgets count from the mean clock arrival at the registers. With
# no latency given, gatesyn would count them from the clock's source and
# charge the tree's depth to every output and credit it to every input.
set_clock_latency 0 [all_clocks]

# Inputs whose paths only the clock tree's insertion meets (the partition's
# receive delay lines) miss the clock by far without it. gatesyn then aims
# at what is in reach, and any other path of the clock may miss by as much
# (FLOW-042). Synthesis leaves these inputs untimed; the layout and sign-off
# time them against the tree.
if {[info exists ::env(SYNTH_UNTIMED_INPUTS)] && $::env(SYNTH_UNTIMED_INPUTS) ne ""} {
  set_false_path -from [get_ports $::env(SYNTH_UNTIMED_INPUTS)]
}

# BUILD
synthesize -effort $::env(SYNTH_EFFORT)

# REPORTS
set reports $::env(SYNTH_REPORTS)
report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_checks.txt
report_results

write_netlist $::env(SYNTH_NETLIST)
