source flow/libraries.tcl
read_db $::env(BUILD_DIR)/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M5 and M7 both run vertically, so the horizontal M6 straps, at under 8 um,
# join the M5 straps over the SRAMs' M4 pins to the M7 straps. M7 runs over
# the whole block and carries the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants the M6 to M7 cuts further apart than the default arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# MACRO GRIDS
# The SRAMs take the M5 straps on their M4 pins, the partitions the M7
# straps on their M6 pins.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} -halo 1.08
add_pdn_connect -grid sram -layers {M4 M5}
define_pdn_grid -name partition -macro -cells {lane_partition}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(BUILD_DIR)/3_pdn.odb
