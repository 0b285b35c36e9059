include = ["signoff/d2d_bist.limits.toml", "signoff/d2d_bist.modes.toml"]
design = "designs/d2d_bist.json"
patience = 3

[files]
synth = "build/d2d_bist/1_synth.v"
def = "build/d2d_bist/8_final.def"
gds = "build/d2d_bist/8_final.gds"

# HARDENED PARTITION
[[macro]]
name = "lane_partition"
lef = "build/lane_partition/views/lane_partition.lef"
gds = "build/lane_partition/8_final.gds"
lib = { slow = "build/lane_partition/views/lane_partition_ss.lib", typical = "build/lane_partition/views/lane_partition_tt.lib", fast = "build/lane_partition/views/lane_partition_ff.lib" }

# SRAMS
# the kit's model ORs a write into the old word, so the project's own replaces it
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch stands where a scan chain passes from one clock root to the next"
