# FORWARDED TRANSMIT CLOCK
# phy_txclk leaves the LCLK tree through a buffer of its own. Its input is
# taken off lclk before the tree is built, and hung afterwards on the tree
# net and in the size that put the transmit data closest to the aimed lag
# behind the forwarded edge at the pins.
set forward_lag_target 115.0

proc port_driver {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "forwarded clock: no driver on $port_name"
}

# The driver of the port, or the clock buffer behind a port buffer.
proc forward_buffer {} {
  set inst [[port_driver phy_txclk] getInst]
  if {![string match *u_txclk_buffer* [$inst getName]]} {
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
  }
  if {![string match *u_txclk_buffer* [$inst getName]]} {
    error "forwarded clock: no clock buffer behind phy_txclk"
  }
  return $inst
}

proc forward_detach {} {
  set buffer [forward_buffer]
  set input [$buffer findITerm A]
  set ::forward_root [$input getNet]
  $input disconnect
  return $buffer
}

# Transmit registers: the flip-flops that drive phy_tx, through the port
# buffers.
proc transmit_registers {} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match {phy_tx\[*} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver == ""} {
        break
      }
      if {[string match SDFH* [[$driver getMaster] getName]]} {
        lappend registers $driver
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  if {[llength $registers] != 256} {
    error "forwarded clock: [llength $registers] transmit registers found, 256 expected"
  }
  return $registers
}

proc transmit_lag {} {
  set total 0.0
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {phy_tx\[*} [$bterm getName]]} {
      set iterm [port_driver [$bterm getName]]
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  set iterm [port_driver phy_txclk]
  set clock_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {$total / $count - [get_property $clock_pin arrival_max_rise]}]
}

proc forward_attach {buffer} {
  set block [ord::get_db_block]

  # Candidate taps: the leaf nets of the transmit registers nearest the pin,
  # and the nets one and two levels above them.
  set pin_box [[lindex [[$block findBTerm phy_txclk] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set leaves [dict create]
  foreach register [transmit_registers] {
    set net [[$register findITerm CLK] getNet]
    set distance [expr {abs([lindex [$register getLocation] 0] - $pin_x)}]
    if {![dict exists $leaves $net] || $distance < [dict get $leaves $net]} {
      dict set leaves $net $distance
    }
  }
  set nearest [lindex [lsort -stride 2 -index 1 -integer $leaves] 0]
  set taps [list $nearest]
  set net $nearest
  for {set level 1} {$level <= 2} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || [$driver findITerm A] == "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
    lappend taps $net
  }

  # The buffer stands beside the pin.
  $buffer setLocation [expr {$pin_x - [ord::microns_to_dbu 0.5]}] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  detailed_placement

  set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  set input [$buffer findITerm A]
  set best ""
  foreach tap $taps {
    $input disconnect
    $input connect $tap
    foreach cell $sizes {
      replace_cell [get_cells [$buffer getName]] $cell
      estimate_parasitics -placement
      set lag [transmit_lag]
      puts [format "forwarded clock: tap %s, %s, transmit data %.1f ps behind" [$tap getName] $cell $lag]
      if {$best == "" || abs($lag - $::forward_lag_target) < abs($best_lag - $::forward_lag_target)} {
        set best [list $tap $cell]
        set best_lag $lag
      }
    }
  }
  lassign $best tap cell
  $input disconnect
  $input connect $tap
  replace_cell [get_cells [$buffer getName]] $cell
  estimate_parasitics -placement
  set_dont_touch [get_cells [$buffer getName]]
  puts [format "forwarded clock: %s on %s, transmit data %.1f ps behind the forwarded edge at SS" \
    $cell [$tap getName] [transmit_lag]]
}
