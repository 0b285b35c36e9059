source flow/libraries.tcl

read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

source flow/scan_swap.tcl

# MACROS BY QUERY
set block [ord::get_db_block]
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# The first index in an SRAM's instance name is its module, and the second,
# on a margin map, the map (phase bit 4).
proc name_indexes {inst} {
  return [regexp -all -inline {[0-9]+} [$inst getName]]
}

set partitions [instances_of lane_partition]
set logs [instances_of fakeram_256x64]
set maps [instances_of fakeram_256x128]
if {[llength $partitions] != 8 || [llength $logs] != 8 || [llength $maps] != 16} {
  error "floorplan: expected 8 partitions, 8 logs and 16 maps"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set log_master [[lindex $logs 0] getMaster]
set map_master [[lindex $maps 0] getMaster]
set sram_width [microns [$map_master getWidth]]
set map_height [microns [$map_master getHeight]]

# OUTLINE
# From south to north: the port buffer strip, the partition row, a gap for
# lclk_switch and the LCLK trunk, the SRAM band and the shared logic band.
# The width follows from the partition row, and the height from the cells
# and macros at the starting utilization, so the north band takes what the
# other bands leave. Macro origins sit on multiples of the M4 and M5 pitch
# (0.048 um), so that the macros' pins fall on the top's tracks.
set utilization 0.66
set row_height 0.270
set core_margin_x 0.540
set core_margin_y 1.080
set strip_height [expr {8 * $row_height}]
set macro_halo 1.080
set channel 6.0
# The gap carries every top-facing net along the partitions' pins. At 4.32 um
# it was the die's tightest routing (110% at the pins), and the register bus
# and the read-back words went round it, up to four times their distance.
set trunk_gap 8.640
set row_west 1.104

set row_width [expr {8 * $partition_width + 7 * $channel}]
set die_width [expr {$row_width + 2 * $row_west}]
set partition_y [expr {$core_margin_y + $strip_height + $macro_halo}]
set sram_y [expr {ceil(($partition_y + $partition_height + $trunk_gap) / 0.048) * 0.048}]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$area / $utilization / $core_width}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set north_band [expr {$die_height - $core_margin_y - $sram_y - $map_height}]
puts [format "outline: cells and macros %.0f um2, die %.3f x %.3f um, partitions at y %.3f, SRAMs at y %.3f, north band %.1f um" \
  $area $die_width $die_height $partition_y $sram_y $north_band]
if {$north_band < 10.0} {
  error "floorplan: the north band is only $north_band um"
}

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ROUTING LAYERS
# M1 carries only the cells' own pins, and clocks stay on M4 and above.
set_routing_layers -signal M2-M7 -clock M4-M7

# PARTITIONS
# u_module0 at the west, all upright, so that every partition's lane order
# runs west to east like the top's pins.
set pitch [expr {$partition_width + $channel}]
set module_x {}
for {set module 0} {$module < 8} {incr module} {
  lappend module_x [expr {$row_west + $module * $pitch}]
  place_macro -macro_name u_module$module \
    -location [list [lindex $module_x end] $partition_y] -orientation R0
}

# SRAMS
# Each module's column holds, from west to east: margin map 0, mirrored so
# that its pins face east, the margin logic, margin map 1 and the log logic
# with their pins facing west, and the error log at the east end of the
# column. The two logic columns are at least 14 um of row each beside the
# halos, so that their rows keep their taps.
set margin_column 17.400
foreach inst $maps {
  lassign [name_indexes $inst] module map
  set x [lindex $module_x $module]
  if {$map == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation MY
  } else {
    set x [expr {$x + $sram_width + $margin_column}]
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0
  }
}
foreach inst $logs {
  set module [lindex [name_indexes $inst] 0]
  set x [expr {[lindex $module_x $module] + $partition_width - $sram_width}]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0
}

# CHANNELS
# The 6 um channels between partitions, and between one module's error log
# and the next module's margin map, hold no cells, because rows that short
# beside a macro get no taps. The trunk gap between them keeps its rows.
set log_height [microns [$log_master getHeight]]
proc block_channel {x0 x1 y0 y1} {
  odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}

for {set module 0} {$module < 7} {incr module} {
  set x0 [expr {[lindex $module_x $module] + $partition_width}]
  set x1 [lindex $module_x [expr {$module + 1}]]
  block_channel $x0 $x1 [expr {$partition_y - $macro_halo}] [expr {$partition_y + $partition_height + $macro_halo}]
  block_channel $x0 $x1 [expr {$sram_y - $macro_halo}] [expr {$sram_y + $log_height + $macro_halo}]
}

# PINS
# Each PHY pin lies straight south of the partition pin that it feeds. A
# north-edge port that feeds a single partition pin, such as that
# partition's scan chains, lies straight north of it, because a chain end
# in the far partitions could not reach the centre of the north edge in
# the half period that its budget leaves.
set pin_pitch 0.144
set partition_top [ord::microns_to_dbu [expr {$partition_y + $partition_height}]]
set south_pins 0
set north_pins 0
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$iterm isSpecial] || [llength [$net getBTerms]] != 1} {
      continue
    }
    set bbox [$iterm getBBox]
    set x [microns [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
    set bterm [lindex [$net getBTerms] 0]
    if {[$bbox yMin] <= [ord::microns_to_dbu $partition_y] + 10} {
      place_pin -pin_name [$bterm getName] -layer M5 -location [list $x 0] -force_to_die_boundary
      incr south_pins
    } elseif {[$bbox yMax] >= $partition_top - 10 && [llength [$net getITerms]] == 1} {
      place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $die_height] -force_to_die_boundary
      incr north_pins
    }
  }
}
puts "pins: $south_pins under the partitions, $north_pins above them"

set clock_x [expr {[lindex $module_x 3] + $partition_width + $channel / 2}]
foreach name {tclk_hi rate_lo tclk_lo} offset {-1 0 1} {
  place_pin -pin_name $name -layer M5 -location [list [expr {$clock_x + $offset * $pin_pitch}] 0] \
    -force_to_die_boundary
}

# LCLK ROOT
# The clock switch and the test mux stand in the port strip at the PLL
# clock pins, and LCLK runs up the channel between u_module3 and u_module4
# to the trunk. Left free, the placer pulls them to the north band after the
# registers, and the PLL clock then runs the die's height up and LCLK back
# down, about 100 ps of insertion.
set root_region [odb::dbRegion_create $block lclk_root]
$root_region setRegionType INCLUSIVE
set root_half_width 12.0
odb::dbBox_create $root_region \
  [ord::microns_to_dbu [expr {$clock_x - $root_half_width}]] [ord::microns_to_dbu $core_margin_y] \
  [ord::microns_to_dbu [expr {$clock_x + $root_half_width}]] [ord::microns_to_dbu [expr {$core_margin_y + $strip_height}]]
set root_group [odb::dbGroup_create $root_region lclk_root]
set root_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^(u_lclk_switch|u_test_mux_lclk)\.} [$inst getName]]} {
    $root_group addInst $inst
    incr root_cells
  }
}
puts "lclk root: $root_cells cells in the port strip at x $clock_x"

# The sideband, the top's own scan chains, test clock and reset pins at the
# north centre, above the shared logic.
set north_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    lappend north_names [$bterm getName]
  }
}
set north_names [lsort -dictionary $north_names]
set x [expr {$die_width / 2 - ([llength $north_names] - 1) * $pin_pitch / 2}]
foreach name $north_names {
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}
puts "pins: [llength $north_names] on the north edge"

# TAPS
# Row pieces under 14 um beside macros are dropped rather than left without
# taps.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

report_design_area
write_db $::env(BUILD_DIR)/2_floorplan.odb
