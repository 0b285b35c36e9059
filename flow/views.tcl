# PARTITION VIEWS
# One corner per session, because a model written with several corners
# loaded takes the slow clock-to-output at every corner.
source flow/libraries.tcl
read_db $::env(BUILD_DIR)/$::env(VIEW_SOURCE).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set views $::env(BUILD_DIR)/views
set corner [string tolower $::env(VIEW_CORNER)]
write_timing_model -library_name $::env(TOP)_$corner $views/$::env(TOP)_$corner.lib
if {$corner == "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
}
