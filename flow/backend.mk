# BACK END
# Clock tree, global route, detailed route and finish, each stage reading
# the previous one's database. The scan chains are stitched in placement.
build/lane_partition/4_place.md5: flow/lane_partition/scan_stitch.tcl flow/scan_chains.tcl
build/d2d_bist/4_place.md5: flow/d2d_bist/scan_stitch.tcl flow/scan_chains.tcl
