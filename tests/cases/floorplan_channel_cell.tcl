# The blockage between u_module2 and u_module3 removed, and a buffer moved
# into that channel
set block [ord::get_db_block]
set west [[[$block findInst u_module2] getBBox] xMax]
set east [[[$block findInst u_module3] getBBox] xMin]
set south [[[$block findInst u_module2] getBBox] yMin]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == $west && [$box xMax] == $east && [$box yMin] < $south} {
    odb::dbBlockage_destroy $blockage
  }
}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {$west + 540}] [expr {$south + 2160}]
    break
  }
}
