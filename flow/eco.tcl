source flow/libraries.tcl
source flow/corners.tcl
read_db $::env(BUILD_DIR)/7_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source flow/modes.tcl
source flow/report_scenes.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# EXTRACTED TIMING
# The timer sees the routed wires only through a SPEF, so each extraction
# is written and read back.
proc extract_timing {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/8_eco.spef
  read_spef $::env(BUILD_DIR)/8_eco.spef
}
extract_timing
report_scenes eco_before $scenes

# CELL STATES
# Master, place and nets of every instance, so that the cells and nets that
# the edits touch can be found afterwards.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

proc changed_cells {before after} {
  set changed {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] != $state} {
      lappend changed $name
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend changed $name
    }
  }
  return $changed
}

# Ends whose hold slack over every scene is under the margin, with that
# slack.
proc short_hold_ends {} {
  set text [checks_text -path_delay min -scenes $::scenes -format end -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_HOLD_MARGIN)]
  set ends [dict create]
  foreach {line pin slack} [regexp -all -inline -line {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $text] {
    if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
      dict set ends $pin $slack
    }
  }
  return $ends
}

proc setup_slack {pin} {
  set text [checks_text -path_delay max -to [get_pins $pin] -scenes $::scenes -format end]
  set worst ""
  foreach {line slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $text] {
    set worst [expr {$worst == "" ? $slack : min($worst, $slack)}]
  }
  return $worst
}

# The pad is the slowest cell that the end's setup slack can carry: the
# sideband pointers, for one, have only 20 to 30 ps under their Gray bound.
set hold_pads {80 HB2xp67_ASAP7_75t_R 30 BUFx2_ASAP7_75t_L 18 BUFx2_ASAP7_75t_SL}
proc pad_hold_ends {round} {
  set padded 0
  unset_dont_use $::env(HOLD_CELLS)
  dict for {pin slack} [short_hold_ends] {
    set setup [setup_slack $pin]
    set pad ""
    foreach {least cell} $::hold_pads {
      if {$setup != "" && $setup >= $least} {
        set pad $cell
        break
      }
    }
    if {$pad == ""} {
      puts [format "eco: round %d, %s short of hold by %.1f ps, but only %s ps of setup" $round $pin $slack $setup]
      continue
    }
    set name eco_hold_${round}_$padded
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $pad -buffer_name $name -net_name ${name}_net
    puts [format "eco: round %d, %s padded with %s, hold slack was %.1f ps, setup %.1f ps" $round $pin $pad $slack $setup]
    incr padded
  }
  set_dont_use $::env(HOLD_CELLS)
  return $padded
}

# ROUNDS
# A round edits the routed design, places the changed cells, routes their
# nets again and extracts. The level's edits run in every round and return
# how many cells they changed; the repairs of ECO_REPAIRS run in the first
# round only. Rounds end when a round changes nothing.
set level_edits flow/$::env(LEVEL)/eco.tcl
if {[file exists $level_edits]} {
  source $level_edits
}
set repairs $::env(ECO_REPAIRS)
set routed_cells 0
set routed_nets 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set before [cell_states]
  global_route -start_incremental

  # LEVEL EDITS
  set edits 0
  if {[info procs level_eco] != ""} {
    set edits [level_eco $round]
  }

  # REPAIRS
  # Setup is repaired by sizing and threshold swaps first, which keep the
  # wires of most nets, and only then by buffering. Each repair is timed
  # before and after on the scenes' reports.
  if {$round == 1} {
    if {[info exists ::env(PRE_REPAIR_TIMING_TCL)]} {
      source $::env(PRE_REPAIR_TIMING_TCL)
    }
    foreach repair $repairs {
      report_scenes eco_${repair}_before $scenes
      switch $repair {
        setup {
          repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_buffer_removal \
            -skip_gate_cloning -skip_pin_swap
          report_scenes eco_setup_sized $scenes
          repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
        }
        hold {
          unset_dont_use $::env(HOLD_CELLS)
          repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
          set_dont_use $::env(HOLD_CELLS)
        }
        default {
          error "eco: unknown repair $repair in ECO_REPAIRS, expected setup or hold"
        }
      }
      report_scenes eco_${repair}_after $scenes
    }
  }

  # HOLD PADDING
  # Where hold repair leaves an end short on the extracted wires, each
  # later round puts one delay cell ahead of it, if its setup slack can
  # carry one at SS.
  set pads 0
  if {$round > 1 && "hold" in $repairs} {
    set pads [pad_hold_ends $round]
  }

  set changed [changed_cells $before [cell_states]]
  if {[llength $changed] == 0} {
    global_route -end_incremental
    puts "eco: round $round changed no cell"
    break
  }

  # PLACEMENT
  # Cells that the round left alone are locked, so that legalizing moves
  # only the changed ones.
  set movable [dict create]
  foreach name $changed {
    dict set movable $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set after [cell_states]
  set changed [changed_cells $before $after]

  # ROUTING
  # Every net of a changed cell, before and after the round, loses its
  # wires and is routed again.
  set nets [dict create]
  foreach name $changed {
    foreach states [list $before $after] {
      if {[dict exists $states $name]} {
        foreach net_name [lindex [dict get $states $name] 3] {
          dict set nets $net_name 1
        }
      }
    }
  }
  set rerouted 0
  foreach net_name [dict keys $nets] {
    set net [$block findNet $net_name]
    if {$net != "NULL" && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  puts "eco: round $round changed [llength $changed] cells ($edits by the level's edits, $pads hold pads) and routed $rerouted nets again"
  incr routed_cells [llength $changed]
  incr routed_nets $rerouted
  extract_timing
}

# CHECKS
# The router's check on the finished wires, as in the routing stage
detailed_route -check_only -output_drc $reports/eco_drc_check.rpt
set file [open $reports/eco_drc_check.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
set report [open $reports/eco_counts.txt w]
puts $report "drc $violations antennas $antennas"
puts $report "cells $routed_cells nets $routed_nets"
close $report
puts "eco: $violations DRC markers, $antennas antenna violations"

# REPORTS
report_scenes eco $scenes
if {[info procs level_eco_report] != ""} {
  level_eco_report
}
write_db $::env(BUILD_DIR)/8_eco.odb
