source flow/libraries.tcl
source flow/corners.tcl
read_db $::env(BUILD_DIR)/5_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source flow/modes.tcl
source flow/report_scenes.tcl
set reports $::env(BUILD_DIR)/reports

# GLOBAL ROUTE
# The layers stored in the floorplan hold signals to M6 in the partition
# and M7 at the top. A route that keeps overflow stops the stage.
set_global_routing_layer_adjustment * 0.25
global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt -verbose

# REPAIR ON THE GLOBAL ROUTES
estimate_parasitics -global_routing
report_scenes grt_before_repair $scenes
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt -verbose

# ANTENNAS
# The technology LEF has no antenna rules, so the check is expected to
# find nothing; a finding stops the stage, as the kit has no diode cell.
set antennas [check_antennas -report_file $reports/grt_antennas.txt]
if {$antennas > 0} {
  error "global route: $antennas antenna violations and no diode cell to repair them"
}

# REPORTS
estimate_parasitics -global_routing
report_scenes grt $scenes
write_db $::env(BUILD_DIR)/6_grt.odb
