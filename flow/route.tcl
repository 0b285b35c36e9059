source flow/libraries.tcl
source flow/corners.tcl
read_db $::env(BUILD_DIR)/6_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source flow/modes.tcl
set reports $::env(BUILD_DIR)/reports

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# CHECKS
# The router's check runs again on the finished wires, and each marker in
# its report counts once.
detailed_route -check_only -output_drc $reports/route_drc_check.rpt
set file [open $reports/route_drc_check.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $reports/route_antennas.txt]
set report [open $reports/route_counts.txt w]
puts $report "drc $violations antennas $antennas"
close $report
puts "route: $violations DRC markers, $antennas antenna violations"

write_db $::env(BUILD_DIR)/7_route.odb
