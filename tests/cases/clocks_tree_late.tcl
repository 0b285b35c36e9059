# A tree built in this session, behind a root 400 ps late
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -root_buf BUFx8_ASAP7_75t_L
estimate_parasitics -placement
set_clock_latency -source 400 [get_clocks LCLK]
