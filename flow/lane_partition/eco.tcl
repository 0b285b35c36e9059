# RECEIVE PATHS
# The router's timer reads the phy_rx input budgets about 20 ps worse than
# sign-off does, so its hold repair pads receive paths that the extracted
# timing finds 30 ps or more inside hold at FF, in the delay lines and at
# the checkers' input registers. A pad then costs a lane up to 35 ps of
# setup at SS. The delay line already sets the lane's hold at the pins, so
# every hold buffer inside a line or in front of an input register is taken
# out again. Through those at the registers, loopback and scan paths too
# keep 39 ps or more of hold at FF in every mode.
proc drives_register {net pattern} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] == "D"
        && [string match $pattern [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc reaches_register {net pattern} {
  if {[drives_register $net $pattern]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL" && [drives_register [$output getNet] $pattern]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc driven_by_pad {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# TIMESTAMP INPUTS
# The same budgets give each ts_gray bit two pads where the extracted timing
# keeps 53 ps or more of hold at FF, and five bits then miss setup at SS by
# up to 2.6 ps. The second pad of each bit, next to its synchronizer flop
# or to the input buffer in front of it, is taken out, which leaves some
# 20 ps of hold.

proc receive_line_pads {} {
  set pads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL"} {
        continue
      }
      set from_line 0
      foreach bterm [$net getBTerms] {
        if {[string match phy_rx* [$bterm getName]]} {
          set from_line 1
        }
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match g_rx_delay* [[$driver getInst] getName]]} {
          set from_line 1
        }
      }
      set output [[$inst findITerm Y] getNet]
      if {$output == "NULL"} {
        continue
      }
      if {$from_line || [drives_register $output {g_checker*.u_checker.input_word*}]
          || [driven_by_pad $net] && [reaches_register $output {u_timestamp_sync.gray_lclk*}]} {
        lappend pads [$inst getName]
      }
    }
  }
  return $pads
}

# The delay lines' nets are kept from the repair commands, so each pad is
# bypassed in the database: its loads move to its input net, and the pad and
# its output net are deleted.
proc bypass_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]] > 0} {
    error "eco: $name drives a port"
  }
  set input_kept [$input isDoNotTouch]
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  $inst setDoNotTouch 0
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load != $inst} {
      set load_kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $load_kept
    }
  }
  $input setDoNotTouch $input_kept
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# TRANSMIT OUTPUTS
# The top's port buffer and wire take some 20 ps of what the phy_tx budget
# leaves at the partition's pins, so the bits that the partition meets by
# under 25 ps miss at the PHY pins. Their output buffers are driven by RVT
# inverters, which also drive the loopback muxes. Each RVT inverter in front
# of a phy_tx output buffer is swapped for its LVT twin, as most of the
# others are.
proc transmit_inverters {} {
  set block [ord::get_db_block]
  set swapped {}
  foreach bterm [$block getBTerms] {
    if {![string match phy_tx* [$bterm getName]]} {
      continue
    }
    foreach buffer [[$bterm getNet] getITerms] {
      if {![$buffer isOutputSignal]} {
        continue
      }
      set input [[[$buffer getInst] findITerm A] getNet]
      foreach driver [$input getITerms] {
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[$driver isOutputSignal] && [regexp {^(INV\S+)_ASAP7_75t_R$} $name -> size]} {
          set twin [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
          if {$twin == "NULL"} {
            error "eco: no LVT twin of $name"
          }
          $inst swapMaster $twin
          lappend swapped [$inst getName]
        }
      }
    }
  }
  return $swapped
}

proc level_eco {round} {
  if {$round != 1} {
    return 0
  }
  set pads [receive_line_pads]
  foreach name $pads {
    bypass_buffer $name
  }
  puts "eco: [llength $pads] hold buffers taken out of the receive and timestamp paths"
  set inverters [transmit_inverters]
  puts "eco: [llength $inverters] RVT inverters in front of phy_tx output buffers swapped for LVT"
  return [expr {[llength $pads] + [llength $inverters]}]
}
