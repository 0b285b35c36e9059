# SCAN CHAINS
# The top's own flops on eight chains, LCLK root first, then SBCLK. The
# partitions' chains are wired through their pins in the netlist.
set scan_roots {u_test_mux_lclk.u_mux.u_mux u_test_mux_sbclk.u_mux.u_mux}
set scan_ports {32 33 34 35 36 37 38 39}
source flow/scan_chains.tcl
