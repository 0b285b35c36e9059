source flow/libraries.tcl
read_db $::env(CHECK_DB)
set level $::env(LEVEL)
set mode $::env(SIGNOFF_MODE)
set block [ord::get_db_block]

# LIMITS
# The specification gives 650 ps of LCLK insertion from tclk_hi or tclk_lo
# and 380 ps of RCLK insertion from rclkN, both at the top. The partition
# takes half of the LCLK limit, as the top's port buffer, switch, test mux
# and trunk are about as deep as the partition's own tree. Between rclkN
# and the partition's rclk pin the top has only its port buffer and a few
# um of wire, about 40 ps, so the partition takes the rest of RCLK's.
set limits {
  lane_partition {lclk_insertion 325 rclk_insertion 340 lclk_skew 60 rclk_skew 60}
  d2d_bist       {lclk_insertion 650 rclk_insertion 380 lclk_skew 120 sram_offset 15}
}
set limit [dict get $limits $level]

set failures 0
proc item {name pass text} {
  if {!$pass} {
    incr ::failures
  }
  puts [format "%s %s.clocks.%s.%s  %s" [expr {$pass ? "PASS" : "FAIL"}] $::level [string tolower $::mode] $name $text]
}

# TREE
# A built tree drives a few dozen clock pins from each leaf at most, while
# the placed netlist drives thousands from one net.
proc widest_clock_net {} {
  set widest 0
  set name ""
  foreach net [$::block getNets] {
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] == "CLOCK"} {
        incr sinks
      }
    }
    if {$sinks > $widest} {
      set widest $sinks
      set name [$net getName]
    }
  }
  return [list $widest $name]
}
set leaf_limit 64
lassign [widest_clock_net] widest widest_net
set ::clock_tree_built [expr {$widest <= $leaf_limit}]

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
  # The extraction reaches the timer only through a SPEF, so it is written
  # and read back; without that, a routed layout is timed without its wires.
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  close [file tempfile spef clocks.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

# A test case edits the design in this session only.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) != ""} {
  source $::env(CHECK_EDIT)
  lassign [widest_clock_net] widest widest_net
}
set built [expr {$widest <= $leaf_limit}]
set_propagated_clock [all_clocks]

# LATENCY
# Smallest and largest latency of a clock and its skew, partitions'
# internal latency included, from the report of every sink.
proc latency {clock_name} {
  sta::with_output_to_variable text {
    report_clock_latency -clock [get_clocks $clock_name] -include_internal_latency -digits 1
  }
  set low ""
  set high ""
  set skew 0.0
  foreach {line min max} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $text] {
    set low [expr {$low == "" ? $min : min($low, $min)}]
    set high [expr {$high == "" ? $max : max($high, $max)}]
  }
  foreach {line value} [regexp -all -inline -line {^\s+(-?[0-9.]+) skew$} $text] {
    set skew [expr {max($skew, $value)}]
  }
  if {$high == ""} {
    error "clocks: no latency reported for $clock_name"
  }
  return [list $low $high $skew]
}

# Items on a figure: pass when the tree is built and the figure is within
# its limit.
proc judge {name figure limit what} {
  if {!$::built} {
    item $name 0 [format "tree not built yet (%s drives %d clock pins); %s %.0f ps through the unbuffered nets, limit %.0f ps" \
      $::widest_net $::widest $what $figure $limit]
  } else {
    item $name [expr {$figure <= $limit}] [format "%s %.1f ps, limit %.0f ps" $what $figure $limit]
  }
}

if {$mode == "SHIFT"} {
  item mode 1 "no clock targets in SHIFT"
} elseif {$level == "lane_partition"} {
  lassign [latency LCLK] low high skew
  judge lclk_insertion $high [dict get $limit lclk_insertion] "LCLK insertion from lclk"
  judge lclk_skew $skew [dict get $limit lclk_skew] "LCLK skew"
  lassign [latency RCLK_RX] low high skew
  judge rclk_insertion $high [dict get $limit rclk_insertion] "RCLK insertion from rclk"
  judge rclk_skew $skew [dict get $limit rclk_skew] "RCLK skew"
} else {
  set source [expr {$mode == "HI" ? "tclk_hi" : "tclk_lo"}]
  lassign [latency LCLK] low high skew
  judge lclk_insertion $high [dict get $limit lclk_insertion] "LCLK insertion from $source"
  judge lclk_skew $skew [dict get $limit lclk_skew] "LCLK skew across the block"
  set worst 0.0
  set worst_clock ""
  for {set module 0} {$module < 8} {incr module} {
    lassign [latency RCLK$module] low high skew
    if {$high > $worst} {
      set worst $high
      set worst_clock rclk$module
    }
  }
  judge rclk_insertion $worst [dict get $limit rclk_insertion] "RCLK insertion, worst from $worst_clock"

  # SRAM CLOCK PINS
  # Each SRAM's clock pin against the clock pins of the registers that
  # launch into its inputs, found behind buffers and inverters.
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

  set worst 0.0
  set worst_text "no SRAM"
  set srams 0
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    incr srams
    set clock_pin [get_pins [$inst getName]/clk]
    set sram_arrival [get_property $clock_pin arrival_max_rise]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] != "SIGNAL"} {
        continue
      }
      set register [launching_register $net 0]
      if {$register == ""} {
        continue
      }
      set offset [expr {$sram_arrival - [get_property [get_pins [$register getName]/CLK] arrival_max_rise]}]
      if {abs($offset) > abs($worst) || $worst_text == "no SRAM"} {
        set worst $offset
        set worst_text "[$inst getName] against [$register getName]"
      }
    }
  }
  judge sram_offset [expr {abs($worst)}] [dict get $limit sram_offset] \
    [format "largest SRAM clock offset of %d SRAMs (%s, %+.1f ps)" $srams $worst_text $worst]
}

if {$failures > 0} {
  puts "clocks check of $level in $mode: $failures items failed"
  exit 1
}
puts "clocks check of $level in $mode: every item passed"
