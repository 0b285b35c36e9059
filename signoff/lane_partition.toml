include = ["signoff/lane_partition.limits.toml", "signoff/lane_partition.modes.toml"]
design = "designs/lane_partition.json"

[files]
synth = "build/lane_partition/1_synth.v"
def = "build/lane_partition/8_final.def"
gds = "build/lane_partition/8_final.gds"

# scan chains are stitched by placement, so only the netlist has them
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# the top's SRAMs, for the bench that tests the partition where it stands
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch stands where a scan chain passes from one clock root to the next"
