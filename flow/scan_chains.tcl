# Stitches the scan flops into chains by location. The level's script sets
# scan_roots (clock roots in chain order, each a port or the instance that
# drives the root net) and scan_ports (the scan_in and scan_out bits).
set block [ord::get_db_block]
set db [ord::get_db]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set band_height [ord::microns_to_dbu 5.0]

# CLOCK ROOT OF A CLOCK PIN
# Traced back through buffers, inverters and clock gates to the first net
# that something else drives.
proc scan_clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $net]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      error "scan stitch: clock net [$net getName] has no driver"
    }
    if {![regexp {^(BUF|INV|ICG)} [[$driver getMaster] getName]]} {
      return [list [$driver getName] $net]
    }
    set input_pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input_pin] getNet]
  }
}

# FLOPS BY ROOT
set flops_by_root [dict create]
set root_nets [dict create]
foreach root $scan_roots {
  dict set flops_by_root $root {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [scan_clock_root [[$inst findITerm CLK] getNet]] root net
  if {![dict exists $flops_by_root $root]} {
    error "scan stitch: [$inst getName] is clocked from $root, which is no chain root"
  }
  dict lappend flops_by_root $root $inst
  dict set root_nets $root $net
}

# SYNCHRONIZER PAIRS
# A synchronizer's first stage goes straight ahead of its second stage, so
# that its output reaches no flop but the second stage and no chain ends
# on it.
proc scan_next_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] == "D"} {
      return $load
    }
    if {[regexp {^(BUF|INV)} $master] && [$iterm isInputSignal]} {
      foreach inner [[[$load findITerm Y] getNet] getITerms] {
        if {[string match SDFH* [[[$inner getInst] getMaster] getName]] && [[$inner getMTerm] getName] == "D"} {
          return [$inner getInst]
        }
      }
    }
  }
  error "scan stitch: no second stage behind [$inst getName]"
}

set second_stage [dict create]
foreach root $scan_roots {
  foreach inst [dict get $flops_by_root $root] {
    if {[regexp {\.meta(\\\[[0-9]+\\\])?\$} [$inst getName]]} {
      dict set second_stage [$inst getName] [scan_next_stage $inst]
    }
  }
}
set seconds [dict create]
dict for {first second} $second_stage {
  dict set seconds [$second getName] 1
}

# ORDER
# Each root's flops snake through horizontal bands, and the roots follow
# one another in the order given.
proc scan_location_key {inst band_height} {
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  set along [expr {$band % 2 ? -$x : $x}]
  return [list $band $along]
}

set order {}
set order_roots {}
foreach root $scan_roots {
  set keyed {}
  foreach inst [dict get $flops_by_root $root] {
    if {![dict exists $seconds [$inst getName]]} {
      lappend keyed [list {*}[scan_location_key $inst $band_height] $inst]
    }
  }
  # the sort is stable, so sorting along the bands and then by band keeps
  # the snake
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $entry 2]
    lappend order $inst
    lappend order_roots $root
    if {[dict exists $second_stage [$inst getName]]} {
      lappend order [dict get $second_stage [$inst getName]]
      lappend order_roots $root
    }
  }
}
set total [llength $order]

# OUTPUT NET OF A FLOP OR LATCH
proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] == "NULL"} {
    odb::dbITerm_connect $iterm [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
  }
  return [$iterm getNet]
}

# REMOVE A DRIVER LEFT WITHOUT LOADS
# The scan outputs were tied low through a buffer in the netlist.
proc scan_remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver != ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_remove_unloaded $input
  }
}

# CHAIN ENDS
# A chain's last flop drives its scan_out port, which is timed against the
# last root's clock. It must be of that root, and neither stage of a
# synchronizer nor a flop whose name matches scan_no_end (the level's
# crossing sources), or the port becomes a second load across a crossing.
# Where the snake ends on such a flop, the nearest free flop of the chain
# on the last root moves to the end. A level that sets no scan_no_end
# keeps its snake as it is.
proc scan_free_end {inst root} {
  if {![info exists ::scan_no_end]} {
    return 1
  }
  if {$root != [lindex $::scan_roots end]} {
    return 0
  }
  set name [$inst getName]
  if {[dict exists $::second_stage $name] || [dict exists $::seconds $name]} {
    return 0
  }
  foreach pattern $::scan_no_end {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# STITCH
set chain_count [llength $scan_ports]
set length [expr {($total + $chain_count - 1) / $chain_count}]
set latches 0
set moved_ends 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [lindex $scan_ports $chain]
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set first [expr {$chain * $length}]
  set last [expr {min($total, ($chain + 1) * $length) - 1}]
  set members [lrange $order $first $last]
  set member_roots [lrange $order_roots $first $last]
  if {![scan_free_end [lindex $members end] [lindex $member_roots end]]} {
    set found -1
    for {set j [expr {[llength $members] - 2}]} {$j >= 0} {incr j -1} {
      if {[scan_free_end [lindex $members $j] [lindex $member_roots $j]]} {
        set found $j
        break
      }
    }
    if {$found < 0} {
      error "scan stitch: chain $chain has no flop of the last root that may end it"
    }
    lappend members [lindex $members $found]
    lappend member_roots [lindex $member_roots $found]
    set members [lreplace $members $found $found]
    set member_roots [lreplace $member_roots $found $found]
    incr moved_ends
  }
  set previous_root ""
  foreach inst $members root $member_roots {

    # A latch open while the previous root's clock is low holds the last
    # bit of that root for half a cycle, across the skew to the next root.
    if {$previous_root != "" && $root != $previous_root} {
      set latch_name scan_lockup_$chain
      if {[$block findInst $latch_name] != "NULL"} {
        set latch_name scan_lockup_${chain}_$latches
      }
      set latch [odb::dbInst_create $block $latch_master $latch_name]
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      odb::dbITerm_connect [$latch findITerm CLK] [dict get $root_nets $previous_root]
      odb::dbITerm_connect [$latch findITerm D] $net
      set net [scan_output_net $latch Q]
      incr latches
    }

    odb::dbITerm_connect [$inst findITerm SI] $net
    set net [scan_output_net $inst QN]
    set previous_root $root
    set previous_inst $inst
  }

  set out [$block findBTerm "scan_out\[$port\]"]
  set tied [$out getNet]
  $out disconnect
  $out connect $net
  if {$tied != "NULL"} {
    scan_remove_unloaded $tied
  }
  puts "scan stitch: chain $chain, scan_in\[$port\] to scan_out\[$port\], [llength $members] flops, ending on [[lindex $members end] getName]"
}
puts "scan stitch: $total flops in $chain_count chains, [dict size $second_stage] synchronizer pairs, $latches lockup latches, $moved_ends chain ends moved"

# the lockup latches came after the grid, so join their supply pins
global_connect
