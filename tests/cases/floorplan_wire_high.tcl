# Signals allowed up to M7 at the partition, and one net routed on M8
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_routing_layers -signal M1-M7
set net [[$block findBTerm {phy_tx[0]}] getNet]
if {[$net getWire] != "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint 10000 20000
$encoder addPoint 30000 20000
$encoder end
