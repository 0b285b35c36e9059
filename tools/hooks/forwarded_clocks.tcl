# laypnr's timer takes a forwarded clock's own output port for a data
# endpoint launched by that clock, and reads it against the port's output
# delay as a setup miss (-20 ps on ideal clocks, -368 ps behind the tree).
# OpenSTA, which sign-off runs, finds no such path. The flow leaves these
# ports out of its timing.
set forwarded_ports [get_ports -quiet phy_txclk*]
if {[llength $forwarded_ports] > 0} {
  set_false_path -to $forwarded_ports
}
