# The leaf buffer of one margin map SRAM in module 0 swapped for the
# weakest RVT buffer, which clocks it about 60 ps late
set block [ord::get_db_block]
set clock_net [[$block findInst u_map_sram0_0.u_ram] findITerm clk]
foreach iterm [[$clock_net getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf [[$iterm getInst] getName]
  }
}
unset_dont_touch [get_cells $leaf]
replace_cell [get_cells $leaf] BUFx2_ASAP7_75t_R
