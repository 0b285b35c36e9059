# An error log mirrored in its own place, so that its pins face the next
# module's channel, and one partition flipped
set block [ord::get_db_block]
foreach name {u_log_ram3.u_ram u_module5} {
  [$block findInst $name] setPlacementStatus PLACED
}
set sram [$block findInst u_log_ram3.u_ram]
set west [[$sram getBBox] xMin]
$sram setOrient MY
lassign [$sram getLocation] x y
$sram setLocation [expr {$x + $west - [[$sram getBBox] xMin]}] $y
[$block findInst u_module5] setOrient MX
