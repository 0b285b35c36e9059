# SCAN CHAINS
# The top's own flops on eight chains, SBCLK root first, then LCLK, so that
# each chain ends on an LCLK flop, the clock its scan_out port is timed
# against in HI and LO. No chain ends on a sideband FIFO flop, since those
# are the sources of the top's crossings. The partitions' chains are wired
# through their pins in the netlist.
set scan_roots {u_test_mux_sbclk.u_mux.u_mux u_test_mux_lclk.u_mux.u_mux}
set scan_ports {32 33 34 35 36 37 38 39}
set scan_no_end {u_sb_in_fifo.* u_sb_out_fifo.*}
source flow/scan_chains.tcl
