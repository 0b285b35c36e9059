# SRAM CLOCK LEAVES
# The tree stage sizes each SRAM's leaf buffer on placement estimates, and
# repair and routing then move the arrivals at its launching registers. On
# the extracted wires, every leaf whose SRAM lies further than the
# specification's 15 ps from one of its launching registers, in HI at SS or
# FF, is sized and placed again for the smallest worst offset.
set sram_offset_limit 15

# The scenes are the flow's own. TT is left to the project's SRAM clock
# check, since a scene added after the constraints were read gets the
# clocks' latency wrong (267 ps at an SRAM pin where TT alone gives 413).
set sram_scenes {HI_SS HI_FF}
set sram_leaf_cells {}
foreach flavour {L SL R} {
  foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f} {
    lappend sram_leaf_cells BUFx${size}_ASAP7_75t_$flavour
  }
}

# Latest rising arrival at a pin in one scene, derates included
proc clock_arrival {scene pin} {
  sta::with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  set latest ""
  foreach {line early late} [regexp -all -inline -line {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    set latest [expr {$latest == "" ? $late : max($latest, $late)}]
  }
  if {$latest == ""} {
    error "eco: no rising clock arrival at $pin in $scene"
  }
  return $latest
}

# The register behind an SRAM input, found through buffers and inverters
# as the clock check finds it
proc launching_register {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
      return $inst
    }
    if {$depth < 16 && [regexp {^(BUF|INV|HB)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] != "NULL"} {
          return [launching_register [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return ""
}

set sram_leaves {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set registers [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] != "SIGNAL"} {
      continue
    }
    set register [launching_register $net 0]
    if {$register != ""} {
      dict set registers [$register getName] 1
    }
  }
  set leaf ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf == "" || [dict size $registers] == 0} {
    error "eco: [$inst getName] has no leaf buffer or no launching register"
  }
  lappend sram_leaves $inst $leaf [dict keys $registers]
}

# Early and late offset of the SRAM's clock pin against the latest and the
# earliest of its registers, in each scene
proc sram_offsets {sram registers} {
  set offsets {}
  foreach scene $::sram_scenes {
    set arrival [clock_arrival $scene [$sram getName]/clk]
    set arrivals [lsort -real [lmap register $registers {clock_arrival $scene $register/CLK}]]
    lappend offsets [expr {$arrival - [lindex $arrivals end]}] [expr {$arrival - [lindex $arrivals 0]}]
  }
  return $offsets
}

proc worst_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}

# The shift of the clock pin's edge, taken as equal in every scene, that
# centres it in the window that the limit leaves in all of them; its sign
# sets the direction of a move
proc window_shift {offsets} {
  set low -1e9
  set high 1e9
  foreach {early late} $offsets {
    set low [expr {max($low, -$::sram_offset_limit - $early)}]
    set high [expr {min($high, $::sram_offset_limit - $late)}]
  }
  return [expr {($low + $high) / 2}]
}

# A leaf is first sized, once, on the wires that it has: every size in
# every flavour is timed and the one with the smallest worst offset stays.
# A leaf that the sizes leave outside the limit is then moved along its
# row in steps of 1.08 um, toward its driver for a later edge and away
# from it for an earlier one, each step routed and extracted in a round of
# its own. The move takes wire from the strong input net and gives it to
# the leaf's own output, and that wire delays the edge about equally at SS
# and FF, where a cell is half as slow again at SS. The search ends at the
# first place with half a ps within the limit, or once a place is 1 ps
# worse than the best seen, and the leaf then goes back to the best place.
set sram_sized [dict create]
set sram_searches [dict create]
set move_step [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
set move_steps 12
set move_guard 0.5

proc level_eco {round} {
  set changed 0
  foreach {sram leaf registers} $::sram_leaves {
    set name [$sram getName]
    set offsets [sram_offsets $sram $registers]
    set worst [worst_offset $offsets]
    lassign [$leaf getLocation] x y

    # SIZE
    if {$worst > $::sram_offset_limit && ![dict exists $::sram_sized $name]} {
      set original [[$leaf getMaster] getName]
      set best $original
      set best_worst $worst
      unset_dont_touch [get_cells [$leaf getName]]
      foreach cell $::sram_leaf_cells {
        replace_cell [get_cells [$leaf getName]] $cell
        set trial [worst_offset [sram_offsets $sram $registers]]
        if {$trial < $best_worst} {
          set best $cell
          set best_worst $trial
        }
      }
      replace_cell [get_cells [$leaf getName]] $best
      set_dont_touch [get_cells [$leaf getName]]
      dict set ::sram_sized $name $original
      puts [format "eco: round %d, %s: %s from %s to %s, worst offset %.1f ps, %.1f ps expected" $round \
        $name [$leaf getName] $original $best $worst $best_worst]
      if {$best != $original} {
        incr changed
        continue
      }
    }

    # MOVE
    if {[dict exists $::sram_searches $name]} {
      dict with ::sram_searches $name {
        if {$done} {
          continue
        }
        if {$worst < $best_worst} {
          set best_x $x
          set best_worst $worst
        }
        incr step
        if {$worst <= $::sram_offset_limit - $::move_guard || $worst > $best_worst + 1.0 || $step > $::move_steps} {
          set done 1
          set target $best_x
        } else {
          set target [expr {$origin + $step * $::move_step * $toward}]
        }
      }
    } elseif {$worst > $::sram_offset_limit} {
      foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set toward [expr {[lindex [$driver getLocation] 0] < $x ? -1 : 1}]
      if {[window_shift $offsets] < 0} {
        set toward [expr {-$toward}]
      }
      dict set ::sram_searches $name [dict create origin $x toward $toward step 1 best_x $x best_worst $worst done 0]
      set target [expr {$x + $::move_step * $toward}]
    } else {
      continue
    }
    puts [format "eco: round %d, %s: worst offset %.1f ps with %s at %.2f um, next at %.2f um" $round $name $worst \
      [$leaf getName] [expr {$x / 1000.0}] [expr {$target / 1000.0}]]
    if {$target != $x} {
      $leaf setLocation $target $y
      incr changed
    }
  }
  return $changed
}

# SRAM CLOCK REPORT
proc level_eco_report {} {
  set report [open $::env(BUILD_DIR)/reports/eco_sram_clocks.txt w]
  puts $report [format "%-20s %-14s %-20s %-20s %-9s %s" sram leaf "cell before" "cell after" "moved um" \
    "early and late offsets (ps) in [join $::sram_scenes {, }]"]
  set worst 0.0
  foreach {sram leaf registers} $::sram_leaves {
    set name [$sram getName]
    set offsets [sram_offsets $sram $registers]
    set worst [expr {max($worst, [worst_offset $offsets])}]
    set cell [[$leaf getMaster] getName]
    set before [expr {[dict exists $::sram_sized $name] ? [dict get $::sram_sized $name] : $cell}]
    set moved 0.0
    if {[dict exists $::sram_searches $name]} {
      set moved [expr {abs([lindex [$leaf getLocation] 0] - [dict get $::sram_searches $name origin]) / 1000.0}]
    }
    puts $report [format "%-20s %-14s %-20s %-20s %-9.2f %s" $name [$leaf getName] $before $cell $moved \
      [join [lmap offset $offsets {format %+6.1f $offset}] " "]]
  }
  close $report
  puts [format "eco: largest SRAM clock offset %.1f ps, limit %d ps" $worst $::sram_offset_limit]
}
