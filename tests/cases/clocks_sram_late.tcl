# A tree built in this session, then eight buffers put ahead of module 5's
# error log clock pin
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -root_buf BUFx8_ASAP7_75t_L

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x64" && [regexp {^[^0-9]*5\D} [$inst getName]]} {
    set sram $inst
  }
}
set clock_pin [$sram findITerm clk]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$sram getLocation] x y
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set stage 0} {$stage < 8} {incr stage} {
  set buffer [odb::dbInst_create $block $buffer_master late_clock_buffer$stage]
  $buffer setLocation [expr {$x - 2000}] [expr {$y - 1080 - 270 * $stage}]
  $buffer setPlacementStatus PLACED
  odb::dbITerm_connect [$buffer findITerm A] $net
  set net [odb::dbNet_create $block late_clock_net$stage]
  odb::dbITerm_connect [$buffer findITerm Y] $net
}
odb::dbITerm_connect $clock_pin $net
estimate_parasitics -placement
