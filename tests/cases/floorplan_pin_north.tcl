# Lane 1's first transmit bit moved to the north edge
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
place_pin -pin_name {phy_tx[16]} -layer M5 -location [list 20.0 $die_height] -force_to_die_boundary
