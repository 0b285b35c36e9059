# CLOCK INSERTION
# Each clock's latency from its source port to the clock pins it reaches,
# on the flat design: the top's hand-off netlist linked with the
# partition's, each level's parasitics at its own place, and the top's
# constraints in one mode at one corner, read as sign-off reads them. The
# integration notes take their clock table from these reports.
source checks/flat_design.tcl

puts "clock insertion of d2d_bist in $mode at $corner"
report_clock_latency -include_internal_latency -digits 1
