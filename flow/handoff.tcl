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

# CLOCK PATHS A MODE HOLDS OFF
# The model writer follows arcs, not the constraints' clocks, so at the top
# it would carry the idle PLL clock through its gate in lclk_switch to LCLK
# and to the forwarded clocks. Each branch's enable stays low while the
# other branch runs: the LO gate is closed in HI and the HI gate in LO. In
# SHIFT test_mode selects SHCLK at both test clock muxes, which the case
# analysis already holds; their functional inputs are cut here as well.
set held_off [dict create \
  HI {u_lclk_switch.u_gate_lo.u_icg CLK GCLK} \
  LO {u_lclk_switch.u_gate_hi.u_icg CLK GCLK} \
  SHIFT {u_test_mux_lclk.u_mux.u_mux A1 Y u_test_mux_sbclk.u_mux.u_mux A1 Y}]
if {$level == "d2d_bist"} {
  foreach {name from to} [dict get $held_off $mode] {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      error "handoff: $name, held off in $mode, not found"
    }
    set_disable_timing -from $from -to $to $cell
  }
}

write_timing_model -library_name [string tolower ${level}_${mode}_$corner] $out/$level.$mode.$corner.lib
