# A second receive delay line of 13 BUFx4 per phy_rx bit, as the 1.0
# outline left out, in every partition at the top
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set copies [expr {[$block findInst u_module0] == "NULL" ? 1 : 8}]
for {set index 0} {$index < 3328 * $copies} {incr index} {
  odb::dbInst_create $block $master extra_delay_$index
}
