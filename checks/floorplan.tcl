read_db $::env(CHECK_DB)
set level $::env(LEVEL)

# A test case edits the database in this session only.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) != ""} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# SPECIFICATION
# Starting utilization, top routing layer and chain count of each level.
set targets {
  lane_partition {utilization 0.72 top_layer M6 chains 4}
  d2d_bist       {utilization 0.66 top_layer M7 chains 8}
}
if {![dict exists $targets $level]} {
  error "floorplan check: no targets for level $level"
}
set target [dict get $targets $level]

set failures 0
proc item {name pass text} {
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  if {!$pass} {
    incr ::failures
  }
  puts [format "%s %s.floorplan.%s  %s" $verdict $::level $name $text]
}

# The summary line, and the exit status that make reads
proc finish {} {
  if {$::failures > 0} {
    puts "floorplan check of $::level: $::failures items failed"
    exit 1
  }
  puts "floorplan check of $::level: every item passed"
  exit
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Names of bus bits from index first to last
proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# The first four faults of a list
proc short_list {names} {
  if {[llength $names] > 4} {
    return "[join [lrange $names 0 3] {; }] and [expr {[llength $names] - 4}] more"
  }
  return [join $names "; "]
}

# START
# On the floorplan's own database: every synthesized cell and macro over the
# core, taps left out, must fill it to the starting utilization. The height
# is rounded up to whole row pairs, which lowers the figure by under half a
# point at either level. Where the partition's die area goal stops the
# height first, the figure comes out above the target and this item fails.
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) == "start"} {
  set start_below 0.005
  set area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] == $::env(TAP_CELL)} {
      set tap_area [expr {$tap_area + $cell}]
    } else {
      set area [expr {$area + $cell}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set start [expr {$area / $core_area}]
  set goal [dict get $target utilization]
  item start [expr {$start >= $goal - $start_below && $start <= $goal + 0.0005}] [format \
    "%.2f%% at the start (cells and macros %.1f um2 in a core of %.1f um2, taps %.1f um2 apart), target %.0f%%, held to %.1f%% to %.0f%%" \
    [expr {100 * $start}] $area $core_area $tap_area [expr {100 * $goal}] [expr {100 * ($goal - $start_below)}] [expr {100 * $goal}]]
  finish
}

set macros {}
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  if {[$master getName] == "lane_partition"} {
    lappend partitions $inst
  } else {
    lappend srams $inst
  }
}

# UTILIZATION
# Standard cells (taps and buffers included), SRAMs and partitions over
# the core area. The floorplan sets the outline from the synthesized cells
# and rounds its height up to a whole row pair, which can lower the figure
# by up to 1.5 points. Placement then adds a port buffer on every pin (3
# points at the partition) and repair buffers, so the placed value may lie
# 2 points below the target and 6 above it.
set margin_below 0.02
set margin_above 0.06
set cell_area 0.0
set macro_area 0.0
# Fill and decap cells of the finished layout take no part in it.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set goal [dict get $target utilization]
set low [expr {$goal - $margin_below}]
set high [expr {$goal + $margin_above}]
item utilization [expr {$utilization >= $low && $utilization <= $high}] [format \
  "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%%, held to %.0f%% to %.0f%%" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $goal}] [expr {100 * $low}] [expr {100 * $high}]]

# The floorplan script of the level states the target it builds the outline for.
set floorplan_script flow/$level/floorplan.tcl
set stated ""
if {[file exists $floorplan_script]} {
  set stream [open $floorplan_script]
  regexp -line {^set utilization ([0-9.]+)} [read $stream] -> stated
  close $stream
}
if {$stated == ""} {
  item utilization_setting 0 "$floorplan_script states no utilization target"
} else {
  item utilization_setting [expr {abs($stated - $goal) < 0.001}] "the floorplan builds for $stated, the target is $goal"
}

# Global placement spreads the cells to PLACE_DENSITY over the rows that
# macros and blockages leave free, so the cells must fit below it.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set blocked_area 0.0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set dx [expr {min([$box xMax], [$row_box xMax]) - max([$box xMin], [$row_box xMin])}]
    set dy [expr {min([$box yMax], [$row_box yMax]) - max([$box yMin], [$row_box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set blocked_area [expr {$blocked_area + [um $dx] * [um $dy]}]
    }
  }
}
set density [expr {$cell_area / ($row_area - $blocked_area)}]
set density_limit $::env(PLACE_DENSITY)
item density [expr {$density <= $density_limit}] [format \
  "cells fill %.1f%% of the free rows, placement density %.0f%%" \
  [expr {100 * $density}] [expr {100 * $density_limit}]]

# KEEP-OUTS
# A channel is the gap across the rows between two macros, or between a
# macro and the core edge. Rows in a gap under 10 um are too short for
# taps, so a channel between macros must lie wholly under hard placement
# blockages, and no gap may keep an open row or a cell. A plain channel
# holds nothing and is at most 10 um wide, and wider gaps must keep open
# rows. Gaps along the rows, such as the trunk band, keep full rows.
set channel_limit 10.0
proc overlap {low1 high1 low2 high2} {
  return [expr {min($high1, $high2) - max($low1, $low2)}]
}

proc channels {} {
  set found {}
  set edges [list [list [$::core xMin] "core edge"] [list [$::core xMax] "core edge"]]
  foreach macro $::macros {
    set box [$macro getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    foreach side {west east} {
      # nearest macro edge or core edge facing this side, over the macro's height
      set best ""
      foreach other $::macros {
        if {$other == $macro} {
          continue
        }
        set other_box [$other getBBox]
        if {[overlap $y0 $y1 [$other_box yMin] [$other_box yMax]] <= 0} {
          continue
        }
        if {$side == "east" && [$other_box xMin] >= [$box xMax]} {
          set gap [expr {[$other_box xMin] - [$box xMax]}]
        } elseif {$side == "west" && [$other_box xMax] <= [$box xMin]} {
          set gap [expr {[$box xMin] - [$other_box xMax]}]
        } else {
          continue
        }
        if {$best == "" || $gap < [lindex $best 0]} {
          set y_low [expr {max($y0, [$other_box yMin])}]
          set y_high [expr {min($y1, [$other_box yMax])}]
          set best [list $gap [$other getName] $y_low $y_high]
        }
      }
      if {$best == ""} {
        if {$side == "east"} {
          set gap [expr {[$::core xMax] - [$box xMax]}]
        } else {
          set gap [expr {[$box xMin] - [$::core xMin]}]
        }
        set best [list $gap "core edge" $y0 $y1]
      }
      lassign $best gap neighbour y_low y_high
      # each pair of macros once, from the west one
      if {$side == "west" && $neighbour != "core edge"} {
        continue
      }
      if {$side == "east"} {
        set x_low [$box xMax]
      } else {
        set x_low [expr {[$box xMin] - $gap}]
      }
      lappend found [list [$macro getName] $neighbour $x_low [expr {$x_low + $gap}] $y_low $y_high]
    }
  }
  return $found
}

# Row length in the rectangle, all of it and that which no hard blockage
# covers
proc row_length {x0 x1 y0 y1} {
  set total 0
  set open 0
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {[overlap $y0 $y1 [$row_box yMin] [$row_box yMax]] <= 0} {
      continue
    }
    set low [expr {max($x0, [$row_box xMin])}]
    set high [expr {min($x1, [$row_box xMax])}]
    if {$high <= $low} {
      continue
    }
    incr total [expr {$high - $low}]
    set covered {}
    foreach blockage [$::block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] || [$box yMin] > [$row_box yMin] || [$box yMax] < [$row_box yMax]} {
        continue
      }
      lappend covered [list [expr {max($low, [$box xMin])}] [expr {min($high, [$box xMax])}]]
    }
    set position $low
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span start end
      if {$start > $position} {
        incr open [expr {$start - $position}]
      }
      set position [expr {max($position, $end)}]
    }
    if {$high > $position} {
      incr open [expr {$high - $position}]
    }
  }
  return [list $total $open]
}

# Area of the rectangle that no hard blockage covers, by slabs in x
proc uncovered_area {x0 x1 y0 y1} {
  set boxes {}
  set cuts [list $x0 $x1]
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [overlap $x0 $x1 [$box xMin] [$box xMax]] <= 0 || [overlap $y0 $y1 [$box yMin] [$box yMax]] <= 0} {
      continue
    }
    lappend boxes [list [$box xMin] [$box xMax] [expr {max($y0, [$box yMin])}] [expr {min($y1, [$box yMax])}]]
    lappend cuts [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}]
  }
  set cuts [lsort -integer -unique $cuts]
  set area 0.0
  foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box bx0 bx1 by0 by1
      if {$bx0 <= $left && $bx1 >= $right} {
        lappend spans [list $by0 $by1]
      }
    }
    set position $y0
    set open 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span start end
      if {$start > $position} {
        incr open [expr {$start - $position}]
      }
      set position [expr {max($position, $end)}]
    }
    if {$y1 > $position} {
      incr open [expr {$y1 - $position}]
    }
    set area [expr {$area + [um [expr {$right - $left}]] * [um $open]}]
  }
  return $area
}

proc cells_inside {x0 x1 y0 y1} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[overlap $x0 $x1 [$box xMin] [$box xMax]] > 0 && [overlap $y0 $y1 [$box yMin] [$box yMax]] > 0} {
      incr count
    }
  }
  return $count
}

if {[llength $macros] == 0} {
  item keepouts 1 "no macros at this level, so no channels"
  item channels 1 "no macros at this level, so no channels"
} else {
  set narrow 0
  set keepout_faults {}
  set channel_faults {}
  set widths {}
  foreach channel [channels] {
    lassign $channel west east x0 x1 y0 y1
    set width [um [expr {$x1 - $x0}]]
    if {$width <= 0} {
      lappend channel_faults "$west and $east overlap"
      continue
    }
    lassign [row_length $x0 $x1 $y0 $y1] rows open
    set cells [cells_inside $x0 $x1 $y0 $y1]
    if {$width < $channel_limit} {
      incr narrow
      lappend widths [format %.2f $width]
      set bare 0.0
      if {$east != "core edge"} {
        set bare [uncovered_area $x0 $x1 $y0 $y1]
      }
      if {$open > 0 || $cells > 0 || $bare > 0.001} {
        lappend keepout_faults [format "%s to %s, %.2f um: %.1f um2 unblocked, %.2f um of row open, %d cells" \
          $west $east $width $bare [um $open] $cells]
      }
    } elseif {$rows == 0} {
      lappend channel_faults [format "%s to %s: %.2f um without rows" $west $east $width]
    } elseif {$open == 0} {
      lappend channel_faults [format "%s to %s: %.2f um blocked" $west $east $width]
    } elseif {[string match u_module* $west] && [string match u_module* $east]} {
      lappend channel_faults [format "%s to %s: %.2f um between partitions" $west $east $width]
    }
  }
  item keepouts [expr {[llength $keepout_faults] == 0}] [expr {[llength $keepout_faults] ? [short_list $keepout_faults] : \
    "$narrow channels under $channel_limit um ([lsort -unique -real $widths] um), every one blocked and empty"}]
  item channels [expr {[llength $channel_faults] == 0}] [expr {[llength $channel_faults] ? \
    "plain channels over $channel_limit um: [short_list $channel_faults]" : \
    "no plain channel over $channel_limit um, and every wider gap keeps open rows"}]
}

# PIN SIDES
# Side and centre of every placed pin, from its first shape
set south {}
array set pin_side {}
array set pin_x {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
    continue
  }
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin == "" || [$bterm getFirstPinPlacementStatus] == "NONE"} {
    set pin_side($name) none
    continue
  }
  set box [$bterm getBBox]
  set pin_x($name) [centre_x $box]
  if {[$box yMin] <= [$die yMin]} {
    set pin_side($name) south
    lappend south [list $name $pin_x($name)]
  } elseif {[$box yMax] >= [$die yMax]} {
    set pin_side($name) north
  } elseif {[$box xMin] <= [$die xMin]} {
    set pin_side($name) west
  } else {
    set pin_side($name) east
  }
}

# Pins that are not on their side, given as names
proc off_side {names side} {
  set wrong {}
  foreach name $names {
    if {![info exists ::pin_side($name)]} {
      lappend wrong "$name (missing)"
    } elseif {$::pin_side($name) != $side} {
      lappend wrong "$name ($::pin_side($name))"
    }
  }
  return $wrong
}

# Each lane group (transmit and receive bits of one lane) must be on the
# south edge, hold no other pin between its ends, and lie east of the group
# before it. Returns the faults.
proc lane_order {groups} {
  set faults {}
  set previous_east ""
  foreach {label names} $groups {
    set xs {}
    foreach name $names {
      if {[info exists ::pin_x($name)] && $::pin_side($name) == "south"} {
        lappend xs $::pin_x($name)
      }
    }
    if {[llength $xs] != [llength $names]} {
      lappend faults "$label not all on the south edge"
      continue
    }
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set inside 0
    foreach pin $::south {
      if {[lindex $pin 1] >= $west && [lindex $pin 1] <= $east} {
        incr inside
      }
    }
    if {$inside != [llength $names]} {
      lappend faults "$label has [expr {$inside - [llength $names]}] other pins between its bits"
    }
    if {$previous_east != "" && $west <= $previous_east} {
      lappend faults "$label is not east of the lane before it"
    }
    set previous_east $east
  }
  return $faults
}

set claimed {}
if {$level == "lane_partition"} {
  set groups {}
  for {set lane 0} {$lane < 16} {incr lane} {
    set first [expr {16 * $lane}]
    set last [expr {$first + 15}]
    lappend groups "lane $lane" [concat [bits phy_tx $first $last] [bits phy_rx $first $last]]
  }
  set faults [lane_order $groups]
  item pins_phy [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [short_list $faults] : "16 lanes of 32 pins on the south edge, lane 0 west, each lane together"}]

  set south_names [concat rclk phy_txclk [bits phy_ctl_phase 0 4] [bits phy_ctl_vref 0 3]]
  foreach {label names} $groups {
    set south_names [concat $south_names $names]
  }
  set wrong [off_side $south_names south]
  set north_names {}
  foreach name [array names pin_side] {
    if {[lsearch -exact $south_names $name] < 0} {
      lappend north_names $name
    }
  }
  set wrong [concat $wrong [off_side $north_names north]]
  item pins_sides [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? "off their side: [short_list $wrong]" : \
    "[llength $south_names] PHY pins south, [llength $north_names] top-facing pins north"}]
} else {
  # partition spans in x by module number
  array set span {}
  foreach partition $partitions {
    regexp {u_module([0-9]+)} [$partition getName] -> module
    set span($module) [list [[$partition getBBox] xMin] [[$partition getBBox] xMax]]
  }
  set groups {}
  set south_names {}
  set outside {}
  for {set module 0} {$module < 8} {incr module} {
    set module_names [concat rclk$module phy_txclk_m$module [bits phy_ctl_m${module}_phase 0 4] [bits phy_ctl_m${module}_vref 0 3]]
    for {set lane 0} {$lane < 16} {incr lane} {
      set first [expr {16 * $lane}]
      set last [expr {$first + 15}]
      set names [concat [bits phy_tx_m$module $first $last] [bits phy_rx_m$module $first $last]]
      lappend groups "module $module lane $lane" $names
      set module_names [concat $module_names $names]
    }
    foreach name $module_names {
      if {![info exists span($module)]} {
        lappend outside "u_module$module missing"
        break
      }
      lassign $span($module) west east
      if {[info exists pin_x($name)] && ($pin_x($name) < $west || $pin_x($name) > $east)} {
        lappend outside "$name outside u_module$module"
      }
    }
    set south_names [concat $south_names $module_names]
  }
  set faults [concat [lane_order $groups] $outside]
  item pins_phy [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [short_list $faults] : \
    "128 lane groups south in module and lane order, each under its partition"}]

  set clock_names {tclk_hi tclk_lo rate_lo}
  set faults [off_side $clock_names south]
  if {[info exists span(3)] && [info exists span(4)]} {
    foreach name $clock_names {
      if {[info exists pin_x($name)] && ($pin_x($name) <= [lindex $span(3) 1] || $pin_x($name) >= [lindex $span(4) 0])} {
        lappend faults "$name not between u_module3 and u_module4"
      }
    }
  }
  item pins_clocks [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [short_list $faults] : \
    "tclk_hi, tclk_lo and rate_lo south between u_module3 and u_module4"}]

  set north_names {}
  set unruled {}
  foreach name [lsort [array names pin_side]] {
    if {[lsearch -exact $south_names $name] >= 0 || [lsearch -exact $clock_names $name] >= 0} {
      continue
    }
    if {[regexp {^(sb_|scan_|test_mode$|shclk$|sbclk$|lrst_n$|sbrst_n$)} $name]} {
      lappend north_names $name
    } else {
      lappend unruled $name
    }
  }
  set wrong [concat [off_side $south_names south] [off_side $north_names north]]
  foreach name $unruled {
    lappend wrong "$name (no side given)"
  }
  item pins_sides [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? "off their side: [short_list $wrong]" : \
    "[llength $south_names] PHY pins south, [llength $north_names] sideband, scan, clock and reset pins north"}]
}

# MACROS
# SRAMs stand upright (R0 or MY) in their module's column, and their pins
# face the cells that they connect to: the mean x of those cells lies on
# the pin side of the macro's centre. Partitions are placed R0, as the
# floorplan places them.
if {[llength $macros] == 0} {
  item macros 1 "no macros at this level"
} else {
  set faults {}
  foreach partition $partitions {
    if {[$partition getOrient] != "R0"} {
      lappend faults "[$partition getName] [$partition getOrient]"
    }
  }
  foreach sram $srams {
    set name [$sram getName]
    set box [$sram getBBox]
    if {[lsearch -exact {R0 MY} [$sram getOrient]] < 0} {
      lappend faults "$name [$sram getOrient]"
      continue
    }
    set pin_sum 0
    set pin_count 0
    set cell_sum 0
    set cell_count 0
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$iterm isSpecial] || [[$iterm getMTerm] getSigType] != "SIGNAL"} {
        continue
      }
      set pin_sum [expr {$pin_sum + [centre_x [$iterm getBBox]]}]
      incr pin_count
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst != $sram && ![[$inst getMaster] isBlock]} {
          set cell_sum [expr {$cell_sum + [centre_x [$inst getBBox]]}]
          incr cell_count
        }
      }
    }
    if {$pin_count == 0 || $cell_count == 0} {
      lappend faults "$name has no connected pins"
      continue
    }
    set pins_east [expr {$pin_sum / $pin_count > [centre_x $box]}]
    set cells_x [expr {$cell_sum / $cell_count}]
    if {$pins_east != ($cells_x > [centre_x $box])} {
      lappend faults [format "%s pins face %s, its cells lie at x %.1f um" $name \
        [expr {$pins_east ? "east" : "west"}] [um $cells_x]]
    }
    regexp {([0-9]+)} $name -> module
    if {[info exists span($module)] && ([$box xMin] < [lindex $span($module) 0] || [$box xMax] > [lindex $span($module) 1])} {
      lappend faults "$name outside the column of u_module$module"
    }
  }
  item macros [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [short_list $faults] : \
    "[llength $partitions] partitions R0, [llength $srams] SRAMs upright in their columns with pins towards their cells"}]
}

# ROUTING LAYERS
set top_name [dict get $target top_layer]
set top_level [[$tech findLayer $top_name] getRoutingLevel]
set setting [$block getMaxRoutingLayer]
if {$setting <= 0} {
  item layers_setting 0 "the database has no top routing layer set, the specification's is $top_name"
} else {
  set setting_name [[$tech findRoutingLayer $setting] getName]
  item layers_setting [expr {$setting == $top_level}] "the flow routes signals up to $setting_name, the specification's top layer is $top_name"
}

set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set high_pins [lsort -unique $high_pins]
item layers_pins [expr {[llength $high_pins] == 0}] [expr {[llength $high_pins] ? "above $top_name: [short_list $high_pins]" : \
  "every pin at or below $top_name"}]

# The partition's abstract must leave M7 to the top.
if {[llength $partitions] > 0} {
  set master [[lindex $partitions 0] getMaster]
  set partition_levels {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] != "NULL"} {
          lappend partition_levels [[$box getTechLayer] getRoutingLevel]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] != "NULL"} {
      lappend partition_levels [[$box getTechLayer] getRoutingLevel]
    }
  }
  set partition_top [tcl::mathfunc::max 0 {*}$partition_levels]
  set limit [[$tech findLayer M6] getRoutingLevel]
  item layers_partition [expr {$partition_top > 0 && $partition_top <= $limit}] \
    "the partition's abstract uses layers up to [[$tech findRoutingLayer $partition_top] getName], at most M6"
}

# Signal wires above the top layer, once routed
set wired 0
set high_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire == "NULL" || [$net isSpecial]} {
    continue
  }
  incr wired
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer != "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend high_nets [$net getName]
      break
    }
  }
}
if {$wired == 0} {
  item layers_wires 0 "not routed yet, no signal wires to judge"
} else {
  item layers_wires [expr {[llength $high_nets] == 0}] [expr {[llength $high_nets] ? \
    "[llength $high_nets] nets above $top_name: [short_list $high_nets]" : "$wired routed nets, none above $top_name"}]
}

# SCAN CHAINS
# A chain runs from a scan_in port through SI and QN of scan flops, lockup
# latches, buffers and inverters to a scan_out port. At the top a
# partition's scan_in[k] continues at its scan_out[k].
set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SI] getNet] != "NULL"} {
      incr stitched
    }
  }
}

# The next stop of a chain from a net: an SI pin, a partition's scan_in
# pin or a scan_out port, found directly on the net or behind buffers,
# inverters and lockup latches, up to 64 deep (repair put 18 buffers on one
# SI wire of the sixth top routing). Returns {kind object} or an empty list.
proc chain_stop {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      return [list out [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [$master getName]] && $pin == "SI"} {
      return [list flop [$iterm getInst]]
    }
    if {[$master getName] == "lane_partition" && [string match {scan_in\[*} $pin]} {
      return [list partition $iterm]
    }
  }
  if {$depth >= 64} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|DHL|DLL)} [$master getName]]} {
      continue
    }
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal] && [$other getNet] != "NULL"} {
        set stop [chain_stop [$other getNet] [expr {$depth + 1}]]
        if {[llength $stop] > 0} {
          return $stop
        }
      }
    }
  }
  return {}
}

set chains 0
set on_chain 0
set partition_chains 0
set broken {}
if {$stitched == 0} {
  item chains 0 "not stitched yet, none of [llength $scan_flops] scan flops has SI connected"
} else {
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set net [$bterm getNet]
    set flops 0
    set through_partition 0
    set end ""
    while {$net != "NULL" && $flops <= [llength $scan_flops]} {
      set stop [chain_stop $net 0]
      if {[llength $stop] == 0} {
        break
      }
      lassign $stop kind object
      if {$kind == "out"} {
        set end $object
        break
      } elseif {$kind == "flop"} {
        incr flops
        set net [[$object findITerm QN] getNet]
      } else {
        incr through_partition
        regsub {scan_in} [[$object getMTerm] getName] scan_out out_pin
        set net [[[$object getInst] findITerm $out_pin] getNet]
      }
    }
    if {$end == ""} {
      lappend broken "scan_in\[$index\] ends after $flops flops"
    } elseif {$through_partition > 0} {
      incr partition_chains
    } else {
      incr chains
      incr on_chain $flops
    }
  }
  set expected [dict get $target chains]
  set text "$chains chains hold $on_chain of [llength $scan_flops] scan flops, $expected chains expected"
  if {[llength $partitions] > 0} {
    append text ", $partition_chains of [expr {4 * [llength $partitions]}] partition chains pass through"
  }
  if {[llength $broken] > 0} {
    append text "; [short_list $broken]"
  }
  item chains [expr {$chains == $expected && $on_chain == [llength $scan_flops] && [llength $broken] == 0 && \
    $partition_chains == 4 * [llength $partitions]}] $text
}

finish
