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

# CLOCK WIRES
# Clock nets are routed on M4 to M6 (M7 at the top), so they are estimated
# with M5's resistance, less than a third of the platform's clock value.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of their wrapper registers. Their clock pins are taken off the
# tree here and joined to their registers' leaf nets once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $inst [$iterm getNet]
    $iterm disconnect
  }
}

# TREE
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SLEW)

# Each SRAM's clock goes on the leaf net that clocks most of the registers
# that launch into it.
proc launching_leaf {sram} {
  set leaves [dict create]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || ![$iterm isInputSignal]} {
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
        dict incr leaves [[[$driver findITerm CLK] getNet] getName]
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  set best ""
  set count 0
  dict for {name registers} $leaves {
    if {$registers > $count} {
      set best $name
      set count $registers
    }
  }
  return $best
}
foreach {sram root} $sram_clocks {
  set leaf [launching_leaf $sram]
  if {$leaf == ""} {
    error "cts: no launching register found for [$sram getName]"
  }
  [$sram findITerm clk] connect [$block findNet $leaf]
}
if {[llength $sram_clocks] > 0} {
  puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins on their registers' leaf nets"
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

# TIMING REPAIR
# Setup at both corners in every mode, and hold with a margin for the
# top's wires and flat timing.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/report_scenes.tcl
report_scenes cts $scenes
write_db $::env(BUILD_DIR)/5_cts.odb
