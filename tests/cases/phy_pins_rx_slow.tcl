# The port buffers behind phy_rx_m2 forty times slower
set buffers [get_cells -of_objects [get_pins -of_objects [get_nets phy_rx_m2*] -filter "direction == input"]]
set_timing_derate -early -cell_delay 40 $buffers
set_timing_derate -late -cell_delay 40 $buffers
