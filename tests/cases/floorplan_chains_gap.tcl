# The stitched chains, with one flop of chain 2 left out
source tests/cases/floorplan_chains_stitched.tcl
set skipped [lindex $flops [expr {2 * $length + 10}]]
set after [lindex $flops [expr {2 * $length + 11}]]
set before [lindex $flops [expr {2 * $length + 9}]]
[$after findITerm SI] disconnect
odb::dbITerm_connect [$after findITerm SI] [[$before findITerm QN] getNet]
