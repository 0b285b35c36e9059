# SCAN CHAINS
# LCLK flops first, then those on the receive root, which takes LCLK in
# scan test.
set scan_roots {lclk u_rx_clock_select.u_mux.u_mux}
set scan_ports {0 1 2 3}
source flow/scan_chains.tcl
