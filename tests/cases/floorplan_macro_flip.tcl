# The error log of module 3 mirrored in its own place, so that its pins face
# away from its cells, and one partition flipped
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x64" && [regexp {^[^0-9]*3\D} [$inst getName]]} {
    set sram $inst
  }
}
foreach inst [list $sram [$block findInst u_module5]] {
  $inst setPlacementStatus PLACED
}
set west [[$sram getBBox] xMin]
$sram setOrient MY
lassign [$sram getLocation] x y
$sram setLocation [expr {$x + $west - [[$sram getBBox] xMin]}] $y
[$block findInst u_module5] setOrient MX
