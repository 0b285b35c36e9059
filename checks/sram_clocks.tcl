source flow/libraries.tcl
read_db $::env(CHECK_DB)
set mode $::env(SIGNOFF_MODE)
set corner $::env(CHECK_CORNER)
set scene [string tolower $mode].[string tolower $corner]
set block [ord::get_db_block]

# The specification's limit on an SRAM clock pin against its launching
# registers, held here at every corner
set offset_limit 15

set failures 0
proc item {name pass text} {
  if {!$pass} {
    incr ::failures
  }
  puts [format "%s d2d_bist.sram_clocks.%s.%s  %s" [expr {$pass ? "PASS" : "FAIL"}] $::scene $name $text]
}

# TREE
# Offsets mean something only behind a built tree, whose leaves drive a
# few dozen clock pins each.
set widest 0
foreach net [$block getNets] {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] == "CLOCK"} {
      incr sinks
    }
  }
  set widest [expr {max($widest, $sinks)}]
}
set ::clock_tree_built [expr {$widest <= 64}]
item tree $::clock_tree_built "widest clock net drives $widest clock pins"

# TIMING
# Extracted wires where the layout is routed, as in the clock check
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  close [file tempfile spef sram_clocks.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) != ""} {
  source $::env(CHECK_EDIT)
}
set_propagated_clock [all_clocks]

# LAUNCHING REGISTERS
# Each SRAM input is followed back through buffers and inverters to its
# register. The chain's cells are counted, and among them the hold
# buffers, which the repair names hold*.
proc input_chain {net} {
  set cells {}
  for {set depth 0} {$depth <= 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
      return [list $driver $cells]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    lappend cells $driver
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input == ""} {
      return ""
    }
    set net $input
  }
  return ""
}

proc pin_value {pin property} {
  set value [get_property [get_pins $pin] $property]
  if {![string is double -strict $value]} {
    error "sram_clocks: $property at $pin reads '$value'"
  }
  return $value
}

# SRAMS
puts [format "%-20s %-20s %8s %17s %8s %6s %7s %5s %8s" sram leaf clock registers offset inputs buffers hold "hold slack"]
set srams 0
set worst_offset 0.0
set worst_offset_text ""
set worst_hold ""
set worst_hold_text ""
set total_inputs 0
set total_buffers 0
set total_hold 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  incr srams
  set name [$inst getName]
  set leaf_cell "none"
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_cell [[[$iterm getInst] getMaster] getName]
    }
  }
  set arrival [pin_value $name/clk arrival_max_rise]
  set registers [dict create]
  set inputs 0
  set buffers 0
  set hold_buffers 0
  set hold ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] != "SIGNAL"} {
      continue
    }
    set chain [input_chain $net]
    if {$chain == ""} {
      continue
    }
    lassign $chain register cells
    incr inputs
    incr buffers [llength $cells]
    foreach cell $cells {
      if {[string match hold* [$cell getName]]} {
        incr hold_buffers
      }
    }
    set pin $name/[[$iterm getMTerm] getName]
    set slack [pin_value $pin slack_min]
    set hold [expr {$hold == "" ? $slack : min($hold, $slack)}]
    dict set registers [$register getName] [pin_value [$register getName]/CLK arrival_max_rise]
  }
  if {$inputs == 0} {
    item registers 0 "$name: no input traced back to a register"
    continue
  }
  set arrivals [lsort -real [dict values $registers]]
  set early [expr {$arrival - [lindex $arrivals end]}]
  set late [expr {$arrival - [lindex $arrivals 0]}]
  set offset [expr {abs($early) > abs($late) ? $early : $late}]
  puts [format "%-20s %-20s %8.1f %8.1f..%-7.1f %+8.1f %6d %7d %5d %8.1f" $name $leaf_cell $arrival \
    [lindex $arrivals 0] [lindex $arrivals end] $offset $inputs $buffers $hold_buffers $hold]
  if {abs($offset) > abs($worst_offset) || $worst_offset_text == ""} {
    set worst_offset $offset
    set worst_offset_text $name
  }
  if {$worst_hold == "" || $hold < $worst_hold} {
    set worst_hold $hold
    set worst_hold_text $name
  }
  incr total_inputs $inputs
  incr total_buffers $buffers
  incr total_hold $hold_buffers
}

if {$srams == 0} {
  item offset 0 "no SRAM in the design"
} else {
  item offset [expr {abs($worst_offset) <= $offset_limit}] [format "largest offset %+.1f ps at %s of %d SRAMs, limit %d ps" \
    $worst_offset $worst_offset_text $srams $offset_limit]
  item hold [expr {$worst_hold >= 0}] [format "worst hold slack %.1f ps at %s; %d inputs with %d buffers, %d of them hold buffers" \
    $worst_hold $worst_hold_text $total_inputs $total_buffers $total_hold]
}

if {$failures > 0} {
  puts "sram clocks check of d2d_bist in $mode at $corner: $failures items failed"
  exit 1
}
puts "sram clocks check of d2d_bist in $mode at $corner: every item passed"
