# The LCLK root buffer of u_module3 ten times slower, so that the
# partition's registers are clocked well after the top's
set root [get_cells u_module3/clkbuf_0_lclk]
set_timing_derate -early -cell_delay 10 $root
set_timing_derate -late -cell_delay 10 $root
