# The cell that drives the HI branch's clock gate enable twenty times slower
set enable_net [get_nets -of_objects [get_pins u_lclk_switch.u_gate_hi.u_icg/ENA]]
set driver [get_cells -of_objects [get_pins -of_objects $enable_net -filter "direction == output"]]
set_timing_derate -early -cell_delay 20 $driver
set_timing_derate -late -cell_delay 20 $driver
