source flow/libraries.tcl

read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

source flow/scan_swap.tcl

# OUTLINE
# The width is fixed by the top's row of eight partitions. The height
# follows from every synthesized cell after the scan swap, the receive delay
# line included, at the starting utilization, rounded up to whole pairs of
# rows. It stops at the last row pair within the die area goal, where the
# start then comes out above the target.
set utilization 0.72
set row_height 0.270
set die_width 84.000
set die_area_goal 10800.0
set margin_x 0.420
set margin_y 1.080

set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$cell_area / $utilization / $core_width}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
set goal_height [expr {floor(($die_area_goal / $die_width - 2 * $margin_y) / (2 * $row_height)) * 2 * $row_height}]
if {$core_height > $goal_height} {
  set core_height $goal_height
}
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: cells %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ROUTING LAYERS
# M1 carries only the cells' own pins, and clocks stay on M4 and above.
set_routing_layers -signal M2-M6 -clock M4-M6

# PINS
# A row of pins on M5 at the south or north edge, at a pitch of three M5
# tracks, starting at x and in the order given.
set pin_pitch 0.144
proc place_pin_row {names x y} {
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $::pin_pitch}]
  }
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# On the south edge each lane's transmit then receive bits lie in a slice
# of their own, lane 0 at the west. A gap at the centre holds the receive
# clock, which enters beside the receive input registers and is reachable
# straight from the top's south strip, with the forwarded transmit clock
# beside it and the PHY controls on either side.
set centre_gap 3.0
set lane_slice [expr {($core_width - $centre_gap) / 16}]
set lane_span [expr {32 * $pin_pitch}]
for {set lane 0} {$lane < 16} {incr lane} {
  set slice_west [expr {$margin_x + $lane * $lane_slice + ($lane >= 8 ? $centre_gap : 0)}]
  set x [expr {$slice_west + ($lane_slice - $lane_span) / 2}]
  set names {}
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend names "phy_tx\[$bit\]"
  }
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend names "phy_rx\[$bit\]"
  }
  place_pin_row $names $x 0
}

set centre [expr {$die_width / 2}]
place_pin_row [bus_bits phy_ctl_phase 5] [expr {$centre - 6 * $pin_pitch}] 0
place_pin_row [list phy_txclk] [expr {$centre - $pin_pitch}] 0
place_pin_row [list rclk] $centre 0
place_pin_row [bus_bits phy_ctl_vref 4] [expr {$centre + 2 * $pin_pitch}] 0

# On the north edge LCLK is at the centre, below the top's trunk. Each group
# sits under the top logic that it serves in the column north of the
# partition, the margin window under the margin logic west of the centre and
# the record FIFO under the log writer to the east. The register bus and PHY
# controls take the west end, the timestamp, reset and test ports the east
# end.
proc place_pin_group {names centre y} {
  set x [expr {$centre - ([llength $names] - 1) * $::pin_pitch / 2}]
  place_pin_row $names $x $y
}

place_pin_row [list lclk] $centre $die_height
place_pin_group [concat \
  [list reg_valid reg_write] [bus_bits reg_addr 8] [bus_bits reg_wdata 32] \
  [list reg_rvalid] [bus_bits reg_rdata 32] [bus_bits reg_status 2] \
  [bus_bits ctl_phase 5] [bus_bits ctl_vref 4]] 8.0 $die_height
set window_names [concat [list win_sweep win_open win_done] [bus_bits win_counts 128]]
place_pin_row $window_names [expr {$centre - [llength $window_names] * $pin_pitch - 0.288}] $die_height
place_pin_group [concat [list rec_valid rec_ready] [bus_bits rec_data 64]] 61.5 $die_height
place_pin_group [concat \
  [bus_bits ts_gray 40] [list lrst_n rx_active rx_idle test_mode scan_en] \
  [bus_bits scan_in 4] [bus_bits scan_out 4]] 76.0 $die_height

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    error "pin [$bterm getName] has no place on the outline"
  }
}

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

report_design_area
write_db $::env(BUILD_DIR)/2_floorplan.odb
