# MODE
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  error "SIGNOFF_MODE is not set: give HI, LO or SHIFT"
}
if {$mode ni {HI LO SHIFT}} {
  error "SIGNOFF_MODE is $mode: give HI, LO or SHIFT"
}

set hi_period 666.667
set lo_period 1000.0
set sbclk_period 1250.0
set shclk_period 10000.0
set link_period [dict get [dict create HI $hi_period LO $lo_period SHIFT $shclk_period] $mode]

# CLOCKS
if {$mode eq "SHIFT"} {
  create_clock -name SHCLK -period $shclk_period [get_ports shclk]
  set_clock_uncertainty -setup [expr {0.03 * $shclk_period}] [get_clocks SHCLK]

  # The PLL clocks carry no scan data. They get the shift period here only so
  # that lclk_switch's own flip-flops stay clocked; HI and LO time them at speed.
  create_clock -name TCLK_HI -period $shclk_period [get_ports tclk_hi]
  create_clock -name TCLK_LO -period $shclk_period [get_ports tclk_lo]
  set_clock_uncertainty -setup [expr {0.03 * $shclk_period}] [get_clocks {TCLK_HI TCLK_LO}]
} else {
  create_clock -name TCLK_HI -period $hi_period [get_ports tclk_hi]
  create_clock -name TCLK_LO -period $lo_period [get_ports tclk_lo]
  set_clock_uncertainty -setup [expr {0.03 * $hi_period}] [get_clocks TCLK_HI]
  set_clock_uncertainty -setup [expr {0.03 * $lo_period}] [get_clocks TCLK_LO]

  # LCLK starts at the OR of the two gated PLL clocks and follows the PLL
  # clock that the mode selects.
  set lclk_root [get_pins u_lclk_switch.u_or.u_or/Y]
  if {$mode eq "HI"} {
    # In HI, LCLK is TCLK_HI through its gate and the OR.
    create_generated_clock -name LCLK -source [get_ports tclk_hi] -master_clock TCLK_HI -divide_by 1 -combinational $lclk_root
  } else {
    # In LO, LCLK is TCLK_LO through its gate and the OR.
    create_generated_clock -name LCLK -source [get_ports tclk_lo] -master_clock TCLK_LO -divide_by 1 -combinational $lclk_root
  }
  set_clock_uncertainty -setup [expr {0.03 * $link_period}] [get_clocks LCLK]

  create_clock -name SBCLK -period $sbclk_period [get_ports sbclk]
  set_clock_uncertainty -setup [expr {0.03 * $sbclk_period}] [get_clocks SBCLK]

  for {set module 0} {$module < 8} {incr module} {
    create_clock -name RCLK$module -period $link_period [get_ports rclk$module]
    set_clock_uncertainty -setup [expr {0.03 * $link_period}] [get_clocks RCLK$module]
  }

}
# Each module forwards its clock to the PHY on phy_txclk_mN, LCLK in HI and
# LO and SHCLK in SHIFT, where the port would otherwise time it as data.
# The partition's model carries an arc from lclk to phy_txclk, so the clock
# is generated from the lclk pin through it. Where the partitions are linked
# in as netlists, as in flat timing, it is traced through their cells from
# the root of its master instead.
if {$mode eq "SHIFT"} {
  set forward_master SHCLK
  set forward_root [get_ports shclk]
} else {
  set forward_master LCLK
  set forward_root $lclk_root
}
for {set module 0} {$module < 8} {incr module} {
  if {[llength [get_cells -quiet u_module$module/*]] > 0} {
    create_generated_clock -name TXCLK$module -source $forward_root -master_clock $forward_master -divide_by 1 \
      -combinational [get_ports phy_txclk_m$module]
  } else {
    create_generated_clock -name TXCLK$module -source [get_pins u_module$module/lclk] -master_clock $forward_master \
      -divide_by 1 [get_ports phy_txclk_m$module]
  }
  set_clock_uncertainty -setup [expr {0.03 * $link_period}] [get_clocks TXCLK$module]
}
set_clock_uncertainty -hold 8 [all_clocks]

# CASE ANALYSIS
if {$mode eq "SHIFT"} {
  # Scan test puts SHCLK on every clock root and holds the synchronized resets
  # off. scan_en stays free, so that shift and capture are both timed.
  set_case_analysis 1 [get_ports test_mode]
  # SBCLK and the receive clocks are not used in scan test.
  set_case_analysis 0 [get_ports {sbclk rclk*}]
} else {
  # The functional modes run with scan test off.
  set_case_analysis 0 [get_ports test_mode]
  # Scan shift is off, so every scan flip-flop takes its D input.
  set_case_analysis 0 [get_ports scan_en]
  # SHCLK is stopped outside scan test.
  set_case_analysis 0 [get_ports shclk]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# PORT BUDGETS
# Each delay is the share of the period outside the block, counted from the
# clock's mean arrival at the registers.
source /opt/signoff/sdc.tcl

proc port_delay {direction clock outside ports} {
  set reference [at_mean_arrival $clock]
  set_${direction}_delay {*}$reference -max $outside $ports
  set_${direction}_delay {*}$reference -min 0 $ports
}

set async_inputs [get_ports {rate_lo lrst_n sbrst_n}]

if {$mode eq "SHIFT"} {
  set shift_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(rate_lo|lrst_n|sbrst_n|sbclk|rclk[0-7])$} [get_full_name $port]]} {
      lappend shift_inputs $port
    }
  }
  port_delay input SHCLK [expr {0.50 * $shclk_period}] $shift_inputs
  port_delay output SHCLK [expr {0.50 * $shclk_period}] [all_outputs]
} else {
  # PHY PORTS
  # The PHY times its ports at its pins: transmit data and controls against
  # the forwarded clock, receive data against the rclkN pin.
  for {set module 0} {$module < 8} {incr module} {
    set transmit [get_ports phy_tx_m$module*]
    set controls [get_ports phy_ctl_m$module*]
    set receive [get_ports phy_rx_m$module*]
    set_output_delay -clock TXCLK$module -max [expr {0.65 * $link_period}] $transmit
    set_output_delay -clock TXCLK$module -min 0 $transmit
    set_output_delay -clock TXCLK$module -max [expr {0.50 * $link_period}] $controls
    set_output_delay -clock TXCLK$module -min 0 $controls
    set_input_delay -clock RCLK$module -max [expr {0.60 * $link_period}] $receive
    set_input_delay -clock RCLK$module -min 0 $receive
  }

  # The forwarded clock ports carry no data, so this delay times no path; it
  # keeps them from standing as unconstrained endpoints.
  port_delay output LCLK [expr {0.50 * $link_period}] [get_ports phy_txclk_m*]

  # Sideband
  port_delay input SBCLK [expr {0.45 * $sbclk_period}] [get_ports {sb_in_data* sb_in_sop sb_in_valid sb_out_ready}]
  port_delay output SBCLK [expr {0.45 * $sbclk_period}] [get_ports {sb_in_ready sb_out_data* sb_out_sop sb_out_valid}]

  # Test ports
  port_delay input LCLK [expr {0.50 * $link_period}] [get_ports {test_mode scan_en}]

  # scan_en is held at 0 here, so the scan ports are still, and a chain may
  # start or end on either root. Their paths are bounded by one period with
  # the port delay, and not held, instead of being timed on one clock. The
  # delays count from the clock edge, as a mean arrival would add the tree's
  # latency to the bound.
  set scan_delay [expr {0.50 * $link_period}]
  set_input_delay -clock LCLK -max $scan_delay [get_ports scan_in*]
  set_input_delay -clock LCLK -min 0 [get_ports scan_in*]
  set_output_delay -clock LCLK -max $scan_delay [get_ports scan_out*]
  set_output_delay -clock LCLK -min 0 [get_ports scan_out*]

  # A netlist from before the scan swap has no chains, and there the bounds
  # would match no path. A partition's chain leaves its view from the lclk
  # pin with the partition's insertion counted as data, so the outputs get
  # the 380 ps insertion limit on top of the period. The inputs get two
  # periods: each scan_in reaches only the SI pin of its chain's first
  # flip-flop, whose SE is scan_en, held at 0 in this mode, so SI is never
  # captured here. SHIFT times the same paths for setup and hold, and its
  # hold buffers then need not fit into one HI period.
  if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]]} {
    # Scan inputs bounded by two periods, as above.
    set_max_delay [expr {2 * $link_period}] -ignore_clock_latency -from [get_ports scan_in*]
    # Their hold is not timed while scan_en is 0.
    set_false_path -hold -from [get_ports scan_in*]
    # Scan outputs bounded by a period and the insertion limit, as above.
    set_max_delay [expr {$link_period + 380}] -ignore_clock_latency -to [get_ports scan_out*]
    # Their hold is not timed while scan_en is 0.
    set_false_path -hold -to [get_ports scan_out*]
  }
}

# ASYNCHRONOUS INPUTS
# rate_lo, lrst_n and sbrst_n have no clock. Each reaches only two-flop
# synchronizers or reset synchronizers, so it is bounded, not timed.
set_max_delay $hi_period -ignore_clock_latency -from $async_inputs
# No clock launches them, so their hold is not timed.
set_false_path -hold -from $async_inputs

# CROSSINGS
if {$mode ne "SHIFT"} {
  # Held data and level synchronizers are bounded by one HI period. Gray
  # pointers step at most once a launch cycle, so a bound of one HI period
  # less the 120 ps skew of the launching tree and of the capturing tree
  # keeps a synchronizer from taking two steps at once. Half the period left
  # no room for the hold delay that the pointers need in SHIFT.
  set gray_bound [expr {$hi_period - 2 * 120}]

  # TCLK_HI and TCLK_LO
  # Each branch of lclk_switch synchronizes the other branch's enable.
  set_max_delay $hi_period -ignore_clock_latency -from [get_clocks TCLK_HI] -to [get_clocks TCLK_LO]
  # Hold is not timed across the crossing.
  set_false_path -hold -from [get_clocks TCLK_HI] -to [get_clocks TCLK_LO]
  # The same in the other direction.
  set_max_delay $hi_period -ignore_clock_latency -from [get_clocks TCLK_LO] -to [get_clocks TCLK_HI]
  # Hold is not timed across the crossing.
  set_false_path -hold -from [get_clocks TCLK_LO] -to [get_clocks TCLK_HI]

  # SBCLK and LCLK
  # The sideband FIFOs: pointers, alive and ack levels, and words held until
  # their pointer has crossed.
  set_max_delay $hi_period -ignore_clock_latency -from [get_clocks SBCLK] -to [get_clocks LCLK]
  # Hold is not timed across the crossing.
  set_false_path -hold -from [get_clocks SBCLK] -to [get_clocks LCLK]
  # The same in the other direction.
  set_max_delay $hi_period -ignore_clock_latency -from [get_clocks LCLK] -to [get_clocks SBCLK]
  # Hold is not timed across the crossing.
  set_false_path -hold -from [get_clocks LCLK] -to [get_clocks SBCLK]

  # Gray write pointers into LCLK and SBCLK.
  set_max_delay $gray_bound -ignore_clock_latency -from [get_clocks SBCLK] -to [get_pins u_sb_in_fifo.u_fifo.u_sync_wptr.meta*/D]
  # The outbound FIFO's write pointer, from LCLK into SBCLK.
  set_max_delay $gray_bound -ignore_clock_latency -from [get_clocks LCLK] -to [get_pins u_sb_out_fifo.u_fifo.u_sync_wptr.meta*/D]
  # Gray read pointers back into the write sides.
  set_max_delay $gray_bound -ignore_clock_latency -from [get_clocks LCLK] -to [get_pins u_sb_in_fifo.u_fifo.u_sync_rptr.meta*/D]
  # The outbound FIFO's read pointer, from SBCLK back into LCLK.
  set_max_delay $gray_bound -ignore_clock_latency -from [get_clocks SBCLK] -to [get_pins u_sb_out_fifo.u_fifo.u_sync_rptr.meta*/D]

  # The response word leaves the outbound FIFO's LCLK storage straight to the
  # port. It is held for two SBCLK cycles before sb_out_valid shows it, so it
  # gets the SBCLK budget of the port (the period less the output delay).
  set_max_delay $sbclk_period -ignore_clock_latency -from [get_clocks LCLK] -to [get_ports {sb_out_data* sb_out_sop}]

  # PARTITION BOUNDARY
  # Each partition's view launches win_counts from its rclk pin, counting the
  # partition's RCLK insertion as data, so these are bounded by one HI period
  # plus the 380 ps insertion limit. A view made after the tree also checks
  # phy_rx against lclk, for the loopback root, where the checkers take the
  # generator words instead; that bound covers those paths too.
  set boundary_bound [expr {$hi_period + 380}]
  for {set module 0} {$module < 8} {incr module} {
    # Each partition's RCLK into LCLK, bounded as above.
    set_max_delay $boundary_bound -ignore_clock_latency -from [get_clocks RCLK$module] -to [get_clocks LCLK]
    # Hold is not timed across the crossing.
    set_false_path -hold -from [get_clocks RCLK$module] -to [get_clocks LCLK]
  }
}
