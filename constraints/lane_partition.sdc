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
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

set hi_period 666.667
set lo_period 1000.0
set shclk_period 10000.0
set link_period [dict get [dict create HI $hi_period LO $lo_period SHIFT $shclk_period] $mode]

# CLOCKS
if {$mode eq "SHIFT"} {
  create_clock -name SHCLK -period $shclk_period [get_ports lclk]
  set_clock_uncertainty -setup [expr {0.03 * $shclk_period}] [get_clocks SHCLK]
} else {
  create_clock -name LCLK -period $link_period [get_ports lclk]
  create_clock -name RCLK -period $link_period [get_ports rclk]

  # The receive root is a clock mux of rclk and lclk (loopback). Each clock
  # gets a copy on its output, and the two copies never run together. Two
  # clocks on one pin stop the tree builder, so LCLK_RX waits for the tree;
  # until then the loopback paths are bounded as crossings.
  set rx_root [get_pins u_rx_clock_select.u_mux.u_mux/Y]
  create_generated_clock -name RCLK_RX -source [get_ports rclk] -master_clock RCLK -divide_by 1 -combinational $rx_root
  if {$tree_built} {
    # LCLK on the receive root in near-end loopback.
    create_generated_clock -name LCLK_RX -source [get_ports lclk] -master_clock LCLK -divide_by 1 -combinational -add $rx_root
    # One mux output carries one clock at a time.
    set_clock_groups -physically_exclusive -group RCLK_RX -group LCLK_RX
  }
  set_clock_uncertainty -setup [expr {0.03 * $link_period}] [all_clocks]
}

# phy_txclk forwards the clock on lclk to the PHY, in SHIFT too, where the
# port would otherwise time the clock as data. The timing model is written
# without this clock, because the model writer turns a generated clock on
# an output into an arc from that output to itself; the top makes the clock
# again from the model's lclk to phy_txclk arc.
if {![info exists ::env(PARTITION_MODEL)]} {
  set forward_master [expr {$mode eq "SHIFT" ? "SHCLK" : "LCLK"}]
  create_generated_clock -name TXCLK -source [get_ports lclk] -master_clock $forward_master -divide_by 1 -combinational [get_ports phy_txclk]
  set_clock_uncertainty -setup [expr {0.03 * $link_period}] [get_clocks TXCLK]
}
set_clock_uncertainty -hold 8 [all_clocks]

# CASE ANALYSIS
if {$mode eq "SHIFT"} {
  # Scan test puts SHCLK (on lclk) on both roots and holds the synchronized
  # resets off. scan_en stays free, so that shift and capture are both timed.
  set_case_analysis 1 [get_ports test_mode]
  # RCLK is not used in scan test.
  set_case_analysis 0 [get_ports rclk]
} else {
  # The functional modes run with scan test off.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]

  # The receive root's select moves only while the receive side is held in
  # reset (rx_clock_select waits until RX_RESET has been seen for a cycle), so
  # a short pulse on the root does no harm and its mux needs no clock-gating
  # check. Synthesis passes over this command.
  set_disable_inferred_clock_gating [get_pins {u_rx_clock_select.u_mux.u_mux/A2 u_rx_clock_select.u_mux.u_mux/B2}]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
# Each delay is the share of the period outside the partition, counted from
# the clock's mean arrival at the registers. The shares are the top's own
# budgets less its port buffer, wire and OCV.
source /opt/signoff/sdc.tcl

proc port_delay {direction clock outside ports} {
  set reference [at_mean_arrival $clock]
  set_${direction}_delay {*}$reference -max $outside $ports
  set_${direction}_delay {*}$reference -min 0 $ports
}

if {$mode eq "SHIFT"} {
  set shift_inputs [all_inputs -no_clocks]
  set shift_inputs [lsearch -all -inline -not -exact $shift_inputs [get_ports rclk]]
  port_delay input SHCLK [expr {0.50 * $shclk_period}] $shift_inputs
  port_delay output SHCLK [expr {0.50 * $shclk_period}] [all_outputs]
} else {
  # PHY PORTS
  # The PHY times its ports at its pins: phy_tx and the controls against the
  # forwarded clock, phy_rx against the rclk pin. The top's port buffers and
  # wires on a data pin and on its clock pin differ by at most top_skew.
  set top_skew 5.0
  set phy_tx_ports [get_ports {phy_tx[*]}]
  set phy_ctl_ports [get_ports {phy_ctl_phase[*] phy_ctl_vref[*]}]
  set phy_rx_ports [get_ports {phy_rx[*]}]
  if {[info exists ::env(PARTITION_MODEL)]} {
    port_delay output LCLK [expr {0.65 * $link_period}] [concat $phy_tx_ports $phy_ctl_ports]
  } else {
    set_output_delay -clock TXCLK -max [expr {0.65 * $link_period + $top_skew}] $phy_tx_ports
    set_output_delay -clock TXCLK -min [expr {-$top_skew}] $phy_tx_ports
    set_output_delay -clock TXCLK -max [expr {0.50 * $link_period + $top_skew}] $phy_ctl_ports
    set_output_delay -clock TXCLK -min [expr {-$top_skew}] $phy_ctl_ports
  }
  set_input_delay -clock RCLK -max [expr {0.60 * $link_period + $top_skew}] $phy_rx_ports
  set_input_delay -clock RCLK -min [expr {-$top_skew}] $phy_rx_ports

  # The forwarded clock port carries no data, so this delay times no path;
  # it keeps the port from standing as an unconstrained endpoint.
  port_delay output LCLK [expr {0.50 * $link_period}] [get_ports phy_txclk]

  # TOP-FACING PORTS
  # The top launches each input from a register of its own, clocked at most
  # 15 ps ahead of the partition's port registers, and its clock-to-output
  # at FF is over 25 ps, which the minimum delay takes.
  set top_inputs [get_ports {lrst_n ctl_phase* ctl_vref* ts_gray* reg_valid reg_write reg_addr* reg_wdata* rec_ready win_sweep win_open}]
  set top_outputs [get_ports {reg_rvalid reg_rdata* reg_status* rec_valid rec_data* win_done win_counts* rx_active rx_idle}]
  set top_launch_min 25.0
  set reference [at_mean_arrival LCLK]
  set_input_delay {*}$reference -max [expr {0.65 * $link_period}] $top_inputs
  set_input_delay {*}$reference -min $top_launch_min $top_inputs
  port_delay output LCLK [expr {0.65 * $link_period}] $top_outputs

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
  # would match no path.
  if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]]} {
    set_max_delay $link_period -ignore_clock_latency -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
    set_max_delay $link_period -ignore_clock_latency -to [get_ports scan_out*]
    set_false_path -hold -to [get_ports scan_out*]
  }
}

# CROSSINGS
if {$mode ne "SHIFT"} {
  # Held data and level synchronizers are bounded by one HI period. Gray
  # buses are bounded by half the HI period less the 60 ps skew of the
  # capturing tree, so that no synchronizer can take two steps at once.
  set gray_bound [expr {$hi_period / 2 - 60}]

  # PHY RECEIVE IN LOOPBACK
  # In near-end loopback the receive root runs on LCLK and the checkers take
  # the generator words, so no phy_rx bit is captured on LCLK_RX. The path
  # is still a crossing, so it keeps a bound. The bound counts the input
  # delay and the receive delay cells, so it is two periods.
  if {[llength [get_clocks -quiet LCLK_RX]]} {
    set_max_delay [expr {2 * $link_period}] -ignore_clock_latency -from [get_clocks RCLK] -to [get_clocks LCLK_RX]
    # Hold is not timed across the crossing.
    set_false_path -hold -from [get_clocks RCLK] -to [get_clocks LCLK_RX]
  }

  # LCLK INTO THE RECEIVE ROOT
  # Configuration copies, handshakes, resets and window levels into the
  # receive domain; also the loopback words until LCLK_RX exists.
  set_max_delay $hi_period -ignore_clock_latency -from [get_clocks LCLK] -to [get_clocks RCLK_RX]
  set_false_path -hold -from [get_clocks LCLK] -to [get_clocks RCLK_RX]

  # The timestamp, registered at the pin, into its two-flop synchronizers.
  set_max_delay $gray_bound -ignore_clock_latency -from [get_pins u_timestamp_sync.gray_lclk*/CLK] -to [get_clocks RCLK_RX]

  # The record FIFO's read pointer back into its write side.
  set_max_delay $gray_bound -ignore_clock_latency -from [get_pins u_record_fifo.u_fifo.rptr_gray*/CLK] -to [get_clocks RCLK_RX]

  # RECEIVE ROOT INTO LCLK
  # Record FIFO words, handshake answers, snapshots, activity toggle.
  set_max_delay $hi_period -ignore_clock_latency -from [get_clocks RCLK_RX] -to [get_clocks LCLK]
  set_false_path -hold -from [get_clocks RCLK_RX] -to [get_clocks LCLK]

  # The record FIFO's write pointer into LCLK.
  set_max_delay $gray_bound -ignore_clock_latency -from [get_pins u_record_fifo.u_fifo.wptr_gray*/CLK] -to [get_clocks LCLK]

  # The margin counts leave their receive registers straight to the pins and
  # are held from before win_done rises until the next window. The bound
  # less the output delay leaves them the budget of any top-facing output.
  set_max_delay $link_period -ignore_clock_latency -from [get_clocks RCLK_RX] -to [get_ports win_counts*]
}
