source flow/libraries.tcl
read_db $::env(BUILD_DIR)/3_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL PLACEMENT
global_placement -timing_driven -virtual_cts -density $::env(PLACE_DENSITY)

# SCAN STITCH
# Chains are stitched by location once the flops have their first places.
set stitch flow/$::env(LEVEL)/scan_stitch.tcl
if {[file exists $stitch]} {
  source $stitch
}

# PORT BUFFERS AND REPAIR
buffer_ports -buffer_cell $::env(PORT_BUFFER)
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
set reports $::env(BUILD_DIR)/reports
report_worst_slack -max -digits 1 > $reports/place_wns.txt
report_tns -digits 1 >> $reports/place_wns.txt
report_worst_slack -min -digits 1 >> $reports/place_wns.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area
report_worst_slack -max
report_tns

write_db $::env(BUILD_DIR)/4_place.odb
write_def $::env(BUILD_DIR)/4_place.def
