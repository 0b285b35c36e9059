# LCLK TRUNK
# LCLK leaves the test mux in the port strip, runs up the channel between
# u_module3 and u_module4, and reaches the eight partitions' lclk pins
# through a balanced binary trunk along the gap above them. Every partition
# pin is then the same wire length and number of buffers from the root. Each
# tap stands right above its partition's pin, because the pin's 14 fF at the
# end of a branch wire slowed its edge to 90 ps, and it drives a column
# buffer, whose net carries the top's sinks of that column. The tree
# builder grows the column trees, and balance_columns then delays each
# column so that its registers meet the partition's own insertion.
set block [ord::get_db_block]
set trunk_cell BUFx16f_ASAP7_75t_SL
set column_cell BUFx16f_ASAP7_75t_L

set mux [$block findInst u_test_mux_lclk.u_mux.u_mux]
set root_net [[$mux findITerm Y] getNet]

# Trunk row, halfway between the partitions' top edge and the SRAMs
set partitions {}
set sram_bottom ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] == "lane_partition"} {
    lappend partitions $inst
    set partition_top [[$inst getBBox] yMax]
  } elseif {[$master isBlock]} {
    set y [[$inst getBBox] yMin]
    set sram_bottom [expr {$sram_bottom == "" ? $y : min($sram_bottom, $y)}]
  }
}

# Buffers sit on a row and a site, and are FIRM, so that legalizing moves
# the cells around them and not the trunk.
proc row_at {y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set row_y [lindex [$row getOrigin] 1]
    if {$best == "" || abs($row_y - $y) < abs([lindex [$best getOrigin] 1] - $y)} {
      set best $row
    }
  }
  return $best
}
set trunk_y [lindex [[row_at [expr {($partition_top + $sram_bottom) / 2}]] getOrigin] 1]
set mux_y [lindex [$mux getLocation] 1]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc trunk_buffer {name cell x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set row [row_at $y]
  lassign [$row getOrigin] row_x row_y
  set site [[$row getSite] getWidth]
  set x [expr {$row_x + round(($x - [$master getWidth] / 2 - $row_x) / double($site)) * $site}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::trunk_cells $inst
  return $net
}

# A branch buffer stands at the middle of the taps that it serves. A branch
# wire longer than the repeat length gets a repeater at its middle: the
# first level's 180 um wires reached the branch buffers with 145 to 165 ps
# slews, and their two halves then differed by 9 ps. The repeater stands a
# row below the trunk, since the next level's buffer holds its place.
set repeat_length [ord::microns_to_dbu 120.0]
proc trunk_branch {name net taps parent_x} {
  set xs [lsort -integer [dict keys $taps]]
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  if {abs($x - $parent_x) > $::repeat_length} {
    set net [trunk_buffer ${name}_repeater $::trunk_cell [expr {($x + $parent_x) / 2}] \
      [expr {$::trunk_y - $::row_height}] $net]
  }
  set net [trunk_buffer $name $::trunk_cell $x $::trunk_y $net]
  if {[llength $xs] == 1} {
    set partition [dict get $taps $x]
    set iterm [[[ord::get_db_block] findInst $partition] findITerm lclk]
    $iterm disconnect
    $iterm connect $net
    dict set ::column_nets $x [trunk_buffer ${partition}_column $::column_cell $x [expr {$::trunk_y + $::row_height}] $net]
    return
  }
  set half [lindex $xs [expr {[llength $xs] / 2}]]
  trunk_branch ${name}_w $net [dict filter $taps script {tap_x partition} {expr {$tap_x < $half}}] $x
  trunk_branch ${name}_e $net [dict filter $taps script {tap_x partition} {expr {$tap_x >= $half}}] $x
}

# Taps above each partition's lclk pin
set taps [dict create]
foreach partition $partitions {
  set pin [[$partition findITerm lclk] getBBox]
  dict set taps [expr {([$pin xMin] + [$pin xMax]) / 2}] [$partition getName]
}
set trunk_cells {}
set column_nets [dict create]
set mux_x [expr {([[$mux getBBox] xMin] + [[$mux getBBox] xMax]) / 2}]
set channel_net [trunk_buffer lclk_trunk_root $trunk_cell $mux_x $mux_y $root_net]
trunk_branch lclk_trunk $channel_net $taps $mux_x

# Top sinks to the nearest column
set tap_xs [lsort -integer [dict keys $taps]]
set moved 0
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [lsearch -exact $trunk_cells $inst] >= 0} {
    continue
  }
  set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  set nearest [lindex $tap_xs 0]
  foreach tap_x $tap_xs {
    if {abs($tap_x - $x) < abs($nearest - $x)} {
      set nearest $tap_x
    }
  }
  $iterm disconnect
  $iterm connect [dict get $column_nets $nearest]
  incr moved
}
puts "lclk trunk: [llength $trunk_cells] buffers, $moved sinks on [dict size $column_nets] columns at y [ord::dbu_to_microns $trunk_y] um"

# Nets for the tree builder: the columns and the other clocks' roots
set cts_nets [dict values $column_nets]
foreach name {tclk_hi tclk_lo sbclk shclk} {
  lappend cts_nets [$block findNet $name]
}
lappend cts_nets [[[$block findInst u_test_mux_sbclk.u_mux.u_mux] findITerm Y] getNet]
for {set module 0} {$module < 8} {incr module} {
  lappend cts_nets [$block findNet rclk$module]
}
set cts_net_names {}
foreach net $cts_nets {
  lappend cts_net_names [$net getName]
}

# COLUMN BALANCE
# A column's registers should arrive when the partition's own registers do,
# at its lclk pin's arrival plus the partition's insertion. Delay buffers go
# ahead of each column buffer until its registers' mean arrival is within
# half a buffer of that. Half a buffer is 10 ps, and on the 1.1 outline the
# column means then spread over 17 ps, which the skew across the block
# takes whole. Each delay buffer is then sized in turn among LVT buffers
# whose input loads and drives differ, which moves the column by -3 to +4 ps
# a buffer.
set delay_cell BUFx2_ASAP7_75t_L
set delay_guess 20.0
set trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Clock pins below a net, through the tree's buffers
proc tree_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend pins {*}[tree_sinks [$output getNet]]
        }
      }
    } else {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# The partition's own insertion at its lclk pin: the middle of the view's
# shortest and longest rising clock tree path, at the pin's slew.
proc view_table {text template} {
  regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"} $template] $text -> index
  return [split $index ,]
}

proc view_insertion {slew} {
  foreach lib $::env(MACRO_LIBS) {
    if {[string match *lane_partition* $lib]} {
      set file [open $lib]
      set text [read $file]
      close $file
    }
  }
  set start [string first {pin("lclk")} $text]
  set total 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $start]
    regexp -start $at {cell_rise\(([^)]*)\)[^v]*values\("([^"]*)"} $text -> template values
    set index [view_table $text $template]
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        set value [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        break
      }
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / 2}]
}

proc balance_columns {} {
  set block [ord::get_db_block]
  set buffers 0
  set slew [get_property [get_pins [[lindex $::partitions 0] getName]/lclk] slew_max_rise]
  set insertion [view_insertion $slew]
  puts [format "columns: partition insertion %.1f ps at a slew of %.1f ps" $insertion $slew]
  foreach partition $::partitions {
    set name [$partition getName]
    set column [$block findInst ${name}_column]
    set sinks [tree_sinks [[$column findITerm Y] getNet]]
    set target [expr {[get_property [get_pins $name/lclk] arrival_max_rise] + $insertion}]
    set mean [mean_arrival $sinks]
    set delay $::delay_guess
    set added 0
    while {$target - $mean > $delay / 2 && $added < 8} {
      insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins ${name}_column/A] \
        -buffer_name ${name}_column_delay -net_name ${name}_column_delay
      estimate_parasitics -placement
      set before $mean
      set mean [mean_arrival $sinks]
      set delay [expr {$mean - $before}]
      incr added
    }
    set coarse $mean
    set delays {}
    foreach inst [$block getInsts] {
      if {[string match ${name}_column_delay* [$inst getName]]} {
        lappend delays [$inst getName]
      }
    }
    foreach delay [lsort -decreasing $delays] {
      set best [[[$block findInst $delay] getMaster] getName]
      set best_error [expr {abs($target - $mean)}]
      foreach cell $::trim_cells {
        replace_cell [get_cells $delay] $cell
        estimate_parasitics -placement
        set trial [mean_arrival $sinks]
        if {abs($target - $trial) < $best_error} {
          set best $cell
          set best_error [expr {abs($target - $trial)}]
        }
      }
      replace_cell [get_cells $delay] $best
      estimate_parasitics -placement
      set mean [mean_arrival $sinks]
    }
    puts [format "column %s: target %.1f ps, registers %.1f ps (%.1f ps before sizing), %d delay buffers" \
      $name $target $mean $coarse $added]
    incr buffers $added
  }
  foreach inst [$block getInsts] {
    if {[string match *_column_delay* [$inst getName]]} {
      lappend ::trunk_cells $inst
    }
  }
  return $buffers
}

# SHIFT BALANCE
# In SHIFT, SHCLK reaches LCLK's registers through the south test mux and the
# whole trunk, but SBCLK's registers through the sideband's own mux in the
# north, about 340 ps earlier at SS. The sideband FIFOs' pointers then miss
# hold into LCLK by that much, and hold buffers cannot close it, because the
# same pointers must reach their synchronizers within the Gray bound in HI
# and LO. Delay buffers go after the sideband mux until SBCLK's registers
# meet in SHIFT, as late at SS as they are early at FF. Only the registers
# of the crossings count: the FIFOs' Gray pointers and their synchronizers
# on each side. Balanced to the mean of all LCLK's registers, SBCLK came
# 166 ps after the pointers' LCLK registers at SS, and to the mean of the
# FIFOs' LCLK registers, memories included, still 170 ps; the pointers then
# missed hold the other way by up to 36.6 ps. They are LVT
# like the tree: a chain of RVT buffers ran 115 ps late at SS and still
# 14 ps early at FF, as RVT slows down far more at SS.
# SBCLK's insertion in HI and LO grows by the same, which its port budgets
# follow and its crossings ignore.
set shift_delay_cell BUFx2_ASAP7_75t_L
set sideband_crossing {^u_sb_(in|out)_fifo\.u_fifo\.(wptr_gray|rptr_gray|u_sync_wptr|u_sync_rptr)}

proc shift_arrival {pin scene} {
  sta::with_output_to_variable text {
    report_arrival -scene $scene -digits 6 $pin
  }
  set head "(SHCLK ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "shift balance: no SHCLK arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2}]
}

proc shift_mean {pins scene} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [shift_arrival $pin $scene]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The clock pins of the sideband crossings' registers below the given nets
proc crossing_sinks {nets} {
  set pins {}
  foreach net $nets {
    foreach pin [tree_sinks $net] {
      if {[regexp $::sideband_crossing [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc balance_shift_clocks {} {
  set block [ord::get_db_block]
  set lclk_pins [crossing_sinks [dict values $::column_nets]]
  if {[llength $lclk_pins] == 0} {
    error "shift balance: no LCLK register of the sideband FIFOs on the column trees"
  }
  set mux_net [[[$block findInst u_test_mux_sbclk.u_mux.u_mux] findITerm Y] getNet]
  set sbclk_pins [crossing_sinks [list $mux_net]]
  if {[llength $sbclk_pins] == 0} {
    error "shift balance: no SBCLK register of the sideband FIFOs' pointers"
  }
  set target_slow [shift_mean $lclk_pins SHIFT_SS]
  set target_fast [shift_mean $lclk_pins SHIFT_FF]
  set start [shift_mean $sbclk_pins SHIFT_SS]
  set slow [expr {$start - $target_slow}]
  set fast [expr {[shift_mean $sbclk_pins SHIFT_FF] - $target_fast}]
  set added 0
  while {$slow + $fast < 0 && $added < 40} {
    insert_buffer -net [$mux_net getName] -buffer_cell $::shift_delay_cell \
      -buffer_name sbclk_shift_delay -net_name sbclk_shift_delay
    estimate_parasitics -placement
    set slow [expr {[shift_mean $sbclk_pins SHIFT_SS] - $target_slow}]
    set fast [expr {[shift_mean $sbclk_pins SHIFT_FF] - $target_fast}]
    incr added
  }
  puts [format "shift balance: SBCLK registers %+.1f ps from LCLK's at SS and %+.1f ps at FF (%.1f ps at SS before), %d delay buffers" \
    $slow $fast [expr {$start - $target_slow}] $added]
  foreach inst [$block getInsts] {
    if {[string match sbclk_shift_delay* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

# PORT BUFFERS
# Setup repair at placement may fold an input's port buffer into its loads:
# on the fifth routing lrst_n met its reset synchronizers and a gate with no
# buffer between. Each input other than the clocks that drives anything but
# a single buffer gets a port buffer again here, kept from later repair.
proc restore_port_buffers {} {
  set block [ord::get_db_block]
  set restored 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] != "INPUT" || [regexp {^(tclk_hi|tclk_lo|sbclk|shclk|rclk[0-7])$} $name]} {
      continue
    }
    set net [$bterm getNet]
    if {$net == "NULL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set buffer_name [string map {[ _ ] _} port_buffer_$name]
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name $buffer_name -net_name ${buffer_name}_net
    foreach inst [$block getInsts] {
      if {[string match ${buffer_name}* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
      }
    }
    incr restored
  }
  return $restored
}
puts "port buffers: [restore_port_buffers] inputs buffered again"
