source flow/libraries.tcl
read_db $::env(BUILD_DIR)/8_final.odb
set level $::env(TOP)
set out $::env(HANDOFF_DIR)
set write $::env(HANDOFF_WRITE)

# SIMULATION NETLIST AND ABSTRACT
# A cell is physical only when its master has no timing view: fill and taps
# here. Ties, lockup latches and clock gates keep their function and stay.
if {$write == "layout"} {
  set physical {}
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $counts $master]} {
      dict set counts $master 0
      if {[get_lib_cells -quiet */$master] == ""} {
        lappend physical $master
      }
    }
    dict incr counts $master
  }
  foreach master $physical {
    puts "handoff: $master [dict get $counts $master] cells left out of the simulation netlist"
  }
  write_verilog -remove_cells $physical $out/${level}_sim.v

  if {$level == "d2d_bist"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
  }
  exit
}

# TIMING
# The flow's extraction of the final layout, and the constraints read as
# sign-off reads them: one mode and one corner in each session, behind the
# built tree.
read_spef $::env(BUILD_DIR)/8_final.spef
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1

# CONSTRAINTS AS THE TIMER HOLDS THEM
# The port budgets count from this corner's mean clock arrival, so each
# mode is written at each corner, with the helper's answers as numbers.
if {$write == "sdc"} {
  read_sdc $::env(SDC_FILE)
  write_sdc -digits 6 $out/$level.$mode.$corner.sdc
  exit
}

# TIMING MODEL
# The constraints come without their driving cells, because the model
# writer counts the clock port's driver into every arc.
read_sdc $::env(HANDOFF_VIEW_SDC)
set_propagated_clock [all_clocks]
# The top's models are of HI, where the LO branch of lclk_switch stays gated
# off: lo_enable is low while HI runs. The model writer follows arcs, not the
# constraints' clocks, and would carry TCLK_LO through that gate to LCLK and
# to the forwarded clocks, which no HI path takes.
if {$level == "d2d_bist"} {
  if {$mode != "HI"} {
    error "handoff: the top's timing models are written in HI, not $mode"
  }
  set lo_gate [get_cells u_lclk_switch.u_gate_lo.u_icg]
  if {[llength $lo_gate] != 1} {
    error "handoff: lclk_switch's LO clock gate not found"
  }
  set_disable_timing -from CLK -to GCLK $lo_gate
}
write_timing_model -library_name ${level}_[string tolower $corner] $out/${level}_[string tolower $corner].lib
