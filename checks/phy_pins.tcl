source checks/flat_design.tcl

set failures 0
set scene [string tolower $mode].[string tolower $corner]
proc item {name pass text} {
  if {!$pass} {
    incr ::failures
  }
  puts [format "%s d2d_bist.phy_pins.%s.%s  %s" [expr {$pass ? "PASS" : "FAIL"}] $::scene $name $text]
}

foreach level {lane_partition d2d_bist} {
  set stream [open $netlists/$level.source]
  puts "source $level: [string trim [read $stream]]"
  close $stream
}

# PIN BUDGETS
# The PHY takes phy_tx against the edge at the tclk_hi or tclk_lo pin and
# launches phy_rx from the rclkN pin, not from the mean arrival at the
# registers. The port delays are therefore set again without a reference
# pin. The transmit delays take the PLL clock itself, whose edge is at its
# pin, because LCLK's edge lies behind the switch. RCLKn starts at its pin.
if {$mode == "SHIFT"} {
  error "phy_pins: no pin budgets in SHIFT"
}
set period [expr {$mode == "HI" ? 666.667 : 1000.0}]
set pin [expr {$mode == "HI" ? "tclk_hi" : "tclk_lo"}]
set pll_clock [get_clocks [string toupper $pin]]

for {set module 0} {$module < 8} {incr module} {
  set transmit [get_ports phy_tx_m$module*]
  unset_output_delay -clock [get_clocks LCLK] $transmit
  set_output_delay -clock $pll_clock -max [expr {0.65 * $period}] $transmit
  set_output_delay -clock $pll_clock -min 0 $transmit

  set receive [get_ports phy_rx_m$module*]
  unset_input_delay -clock [get_clocks RCLK$module] $receive
  set_input_delay -clock [get_clocks RCLK$module] -max [expr {0.60 * $period}] $receive
  set_input_delay -clock [get_clocks RCLK$module] -min 0 $receive
}

# TRANSMIT
# The words must settle within 35% of the period after the pin edge and
# must not change before it.
set budget [expr {0.35 * $period}]
for {set module 0} {$module < 8} {incr module} {
  set ports [get_ports phy_tx_m$module*]
  set latest [worst_path max -to $ports -path_group [get_name $pll_clock]]
  set earliest [worst_path min -to $ports -path_group [get_name $pll_clock]]
  if {$latest == "" || $earliest == ""} {
    item tx_m$module 0 "no timed path to phy_tx_m$module"
    continue
  }
  lassign $latest setup_slack setup_end setup_required setup_arrival
  lassign $earliest hold_slack hold_end hold_required hold_arrival
  item tx_m$module.setup [expr {$setup_slack >= 0}] \
    [format "latest change %.1f ps after the %s edge at %s, budget %.1f ps, slack %+.1f ps" \
      $setup_arrival $pin $setup_end $budget $setup_slack]
  item tx_m$module.hold [expr {$hold_slack >= 0}] \
    [format "earliest change %.1f ps after the %s edge at %s, slack %+.1f ps" \
      $hold_arrival $pin $hold_end $hold_slack]
}

# RECEIVE
# The words are valid from 60% of the period after the rclkN pin edge to
# the next edge. The register must sample them inside that window, through
# its own insertion from the pin. Only the receive clock's own group is
# judged: the loopback paths into LCLK are bounded crossings.
for {set module 0} {$module < 8} {incr module} {
  set ports [get_ports phy_rx_m$module*]
  set latest [worst_path max -from $ports -path_group RCLK$module]
  set earliest [worst_path min -from $ports -path_group RCLK$module]
  if {$latest == "" || $earliest == ""} {
    item rx_m$module 0 "no timed path from phy_rx_m$module"
    continue
  }
  lassign $latest setup_slack setup_end setup_required setup_arrival
  lassign $earliest hold_slack hold_end hold_required hold_arrival
  item rx_m$module.setup [expr {$setup_slack >= 0}] \
    [format "word valid %.1f ps after the rclk%d edge, at %s by %.1f ps, sampled at %.1f ps, slack %+.1f ps" \
      [expr {0.60 * $period}] $module $setup_end $setup_arrival $setup_required $setup_slack]
  item rx_m$module.hold [expr {$hold_slack >= 0}] \
    [format "next word at %s %.1f ps after its rclk%d edge, to be held until %.1f ps, slack %+.1f ps" \
      $hold_end $hold_arrival $module $hold_required $hold_slack]
}

if {$failures > 0} {
  puts "phy_pins check of d2d_bist in $scene: $failures items failed"
  exit 1
}
puts "phy_pins check of d2d_bist in $scene: every item passed"
