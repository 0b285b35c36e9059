source flow/libraries.tcl
source flow/corners.tcl
read_db $::env(BUILD_DIR)/4_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# The tree is built in HI at the slow corner.
set ::SIGNOFF_MODE HI
read_sdc $::env(SDC_FILE)
if {[info exists ::env(POST_READ_SDC_TCL)]} {
  source $::env(POST_READ_SDC_TCL)
}

# CLOCK WIRES
# Clock nets are routed on M4 to M6 (M7 at the top), so they are estimated
# with M5's resistance, less than a third of the platform's clock value.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of their wrapper registers. Their clock pins are taken off the
# tree here and get leaf buffers of their own on their registers' tree once
# it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $inst [$iterm getNet]
    $iterm disconnect
  }
}

# FORWARDED CLOCKS
# A level that forwards a clock takes its buffer off the root here and
# hangs it on the built tree.
set forwarded flow/$::env(LEVEL)/forwarded_clock.tcl
if {[file exists $forwarded]} {
  source $forwarded
  set forward_buffer_inst [forward_detach]
}

# TREE
# A level with a trunk script of its own builds its trunk first, and the
# tree builder then grows only the nets that the script names.
set tree_options [list -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SLEW)]
set trunk flow/$::env(LEVEL)/clock_trunk.tcl
if {[file exists $trunk]} {
  source $trunk
  detailed_placement
  clock_tree_synthesis -clk_nets $cts_net_names {*}$tree_options
  estimate_parasitics -placement
  puts "cts: [balance_columns] column delay buffers"
  foreach inst $trunk_cells {
    set_dont_touch [get_cells [$inst getName]]
  }
} else {
  clock_tree_synthesis {*}$tree_options
}
if {[file exists $forwarded]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  forward_attach $forward_buffer_inst
}

# Each SRAM's clock gets a leaf buffer of its own beside its clock pin, a
# sibling of the leaf that clocks most of the registers launching into it.
# Hung on that leaf itself, the pin came 73 ps late, behind the leaf's long
# wire to the macro's edge. The buffer's size is then chosen for the
# smallest offset against those registers.
proc launching_registers {sram} {
  set registers {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] != "SIGNAL"} {
      continue
    }
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver == ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend registers $driver
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $registers
}

proc launching_leaf {registers} {
  set leaves [dict create]
  foreach register $registers {
    dict incr leaves [[[$register findITerm CLK] getNet] getName]
  }
  set best ""
  set count 0
  dict for {name found} $leaves {
    if {$found > $count} {
      set best $name
      set count $found
    }
  }
  return $best
}

proc register_arrivals {registers} {
  set arrivals {}
  foreach register $registers {
    lappend arrivals [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
  }
  return [lsort -real $arrivals]
}

proc sram_offset {sram registers} {
  set arrival [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
  set arrivals [register_arrivals $registers]
  set early [expr {$arrival - [lindex $arrivals end]}]
  set late [expr {$arrival - [lindex $arrivals 0]}]
  return [expr {abs($early) > abs($late) ? $early : $late}]
}

set sram_leaf_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sram_leaves {}
set index 0
foreach {sram root} $sram_clocks {
  set registers [launching_registers $sram]
  set leaf [launching_leaf $registers]
  if {$leaf == ""} {
    error "cts: no launching register found for [$sram getName]"
  }
  set leaf_driver ""
  foreach iterm [[$block findNet $leaf] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] sram_clock_$index]
  set pin [[$sram findITerm clk] getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block sram_clock_${index}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  lappend sram_leaves $sram $buffer $registers $parent
  incr index
}

# Each leaf buffer is tried at two levels of the tree, beside the leaf and
# beside its parent, and in each of the candidate sizes, all SRAMs at once;
# every SRAM then keeps the level and size with the smallest offset.
proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input != "NULL" && [$input getNet] != "NULL"} {
        return [$input getNet]
      }
    }
  }
  return $net
}

proc hang_sram_leaf {buffer net cell} {
  set input [$buffer findITerm A]
  if {[$input getNet] != $net} {
    $input disconnect
    $input connect $net
  }
  if {[[$buffer getMaster] getName] != $cell} {
    replace_cell [get_cells [$buffer getName]] $cell
  }
}

if {[llength $sram_leaves] > 0} {
  detailed_placement
  set trials [dict create]
  foreach level {0 1} {
    foreach cell $sram_leaf_cells {
      foreach {sram buffer registers parent} $sram_leaves {
        hang_sram_leaf $buffer [expr {$level ? [driver_input $parent] : $parent}] $cell
      }
      estimate_parasitics -placement
      foreach {sram buffer registers parent} $sram_leaves {
        dict set trials [$sram getName] [list $level $cell] [sram_offset $sram $registers]
      }
    }
  }
  foreach {sram buffer registers parent} $sram_leaves {
    set best ""
    dict for {trial offset} [dict get $trials [$sram getName]] {
      if {$best == "" || abs($offset) < abs($best_offset)} {
        set best $trial
        set best_offset $offset
      }
    }
    lassign $best level cell
    hang_sram_leaf $buffer [expr {$level ? [driver_input $parent] : $parent}] $cell
  }
  estimate_parasitics -placement
  foreach {sram buffer registers parent} $sram_leaves {
    set_dont_touch [get_cells [$buffer getName]]
    set arrivals [register_arrivals $registers]
    puts [format "cts: %s clocked by %s at %.1f ps, %+.1f ps against %d registers at %.1f to %.1f ps" [$sram getName] \
      [[$buffer getMaster] getName] [get_property [get_pins [$sram getName]/clk] arrival_max_rise] \
      [sram_offset $sram $registers] [llength $registers] [lindex $arrivals 0] [lindex $arrivals end]]
  }
}

# SMALL CLOCKS
# Nets of a few clock pins get no tree from the builder, so each gets a
# buffer of its own.
if {[info exists ::env(CTS_SMALL_CLOCK_NETS)]} {
  foreach name $::env(CTS_SMALL_CLOCK_NETS) {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      error "cts: no net $name"
    }
    insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  }
}
report_cts -out_file $reports/cts.txt

# CONSTRAINTS BEHIND THE TREE
source flow/modes.tcl
estimate_parasitics -placement
if {[info procs balance_shift_clocks] != ""} {
  balance_shift_clocks
}

# TIMING REPAIR
# Setup at both corners in every mode, and hold with a margin for the
# top's wires and flat timing.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# Hold repair may take the kit's delay cells, which the platform bars with
# the other weak cells. The receive inputs need several hundred ps of them.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/report_scenes.tcl
report_scenes cts $scenes
write_db $::env(BUILD_DIR)/5_cts.odb
