source flow/libraries.tcl
read_db $::env(BUILD_DIR)/3_pdn.odb
read_sdc $::env(SDC_FILE)
if {[info exists ::env(POST_READ_SDC_TCL)]} {
  source $::env(POST_READ_SDC_TCL)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Delay cells that the RTL instantiates stay as they are through repair.
set delay_cells [get_cells -quiet -hierarchical *u_delay_cell]
if {[llength $delay_cells] > 0} {
  set_dont_touch $delay_cells
}

# CLOCKS BEFORE THE TREE
# One net still drives every clock pin, and its slew at a hardened block's
# clock pin (31 ns at the top) lies far outside the block's tables, which
# then read several ns of clock-to-output. Those pins take a tree's slew
# until the tree is built. A forwarded clock leaves its block through the
# block's own tree, so it is propagated from the start.
set block_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] == "CLOCK"} {
        lappend block_clock_pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}
if {[llength $block_clock_pins] > 0} {
  set_assigned_transition 70 [get_pins $block_clock_pins]
}
set forwarded_clocks [get_clocks -quiet TXCLK*]
if {[llength $forwarded_clocks] > 0} {
  set_propagated_clock $forwarded_clocks
}

# GLOBAL PLACEMENT
if {[info exists ::env(PRE_GLOBAL_PLACE_TCL)]} {
  source $::env(PRE_GLOBAL_PLACE_TCL)
}
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN STITCH
# Chains are stitched by location once the flops have their first places.
set stitch flow/$::env(LEVEL)/scan_stitch.tcl
if {[file exists $stitch]} {
  source $stitch
}

# PORT BUFFERS AND REPAIR
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# FORWARDED CLOCK PORTS
# The PHY takes phy_tx and phy_ctl against the forwarded clock, and their
# lag behind it is set by the clock tree stage's choice of tap, not by
# repair: repair reads a forwarded clock's latency mixed over the corners,
# padded the transmit words for hold and shrank their port buffers for area
# (300 ps of lag at SS against 95 aimed for). Each of these ports keeps its
# port buffer and both its nets as placed.
set kept_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] != "OUTPUT" || ![regexp {^phy_(tx|ctl)} [$bterm getName]]
      || [string match phy_txclk* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
      set_dont_touch [get_cells [$buffer getName]]
      set_dont_touch [get_nets [[[$buffer findITerm A] getNet] getName]]
    }
  }
  incr kept_ports
}
puts "forwarded clock ports: $kept_ports kept as placed"
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Clocks are still ideal, so only setup is repaired here, and hold waits
# for the tree.
estimate_parasitics -placement
if {[info exists ::env(PRE_REPAIR_TIMING_TCL)]} {
  source $::env(PRE_REPAIR_TIMING_TCL)
}
repair_timing -setup
if {[info exists ::env(POST_REPAIR_TIMING_TCL)]} {
  source $::env(POST_REPAIR_TIMING_TCL)
}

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

# CELL COUNTS
# Standard cells by threshold flavour, without taps and macros. SLVT is
# held to 28% of the cells.
set counts [dict create L 0 SL 0 R 0]
set cell_area 0.0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] != "CORE" || ![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    continue
  }
  dict incr counts $flavour
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
set report [open $reports/place_cells.txt w]
puts $report [format "cells %d (LVT %d, SLVT %d, RVT %d), SLVT %.1f%%, cell area %.1f um2, macros %d" \
  $cells [dict get $counts L] [dict get $counts SL] [dict get $counts R] \
  [expr {100.0 * [dict get $counts SL] / max($cells, 1)}] $cell_area $macros]
close $report

write_db $::env(BUILD_DIR)/4_place.odb
write_def $::env(BUILD_DIR)/4_place.def
