# d2d_bist: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 56000                     # twice the planned 28,000 cells of the top's own

[limits]
ir_drop_pct = 2.0                 # 2% of the 3% static drop budget; each partition takes 1%

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 6.0
macro_mw.fakeram_256x128 = 9.0

# PLL clocks, running in both functional modes
[[timing.clock]]
name = ["TCLK_HI"]
modes = ["HI", "LO"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.02]

[[timing.clock]]
name = ["TCLK_LO"]
modes = ["HI", "LO"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = ["SBCLK"]
modes = ["HI", "LO"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

# LCLK, RCLK0-7 and clocks generated from them, at the mode's link rate
[[timing.clock]]
name = ["*"]
modes = ["HI"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.02]

[[timing.clock]]
name = ["*"]
modes = ["LO"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = ["*"]
modes = ["SHIFT"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets: the delay outside the block, as a share of the port's clock period
# The PHY sees its pins: transmit data and controls against the forwarded clock
# at its pin, receive data against the rclkN pin
[[timing.port]]
name = ["phy_tx_*"]
modes = ["HI", "LO"]
output_pct = [0, 65]
against = "pin"

[[timing.port]]
name = ["phy_rx_*"]
modes = ["HI", "LO"]
input_pct = [0, 60]
against = "pin"

[[timing.port]]
name = ["phy_ctl_*"]
modes = ["HI", "LO"]
output_pct = [0, 50]
against = "pin"

[[timing.port]]
name = ["sb_*"]
modes = ["HI", "LO"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["scan_*"]
modes = ["SHIFT"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput in the sustained workload
[[goal]]
figure = "bench_generated_bits_per_cycle"
min = 2048

[[goal]]
figure = "bench_compared_bits_per_cycle"
min = 2048

# Outline: 66% of the core at the start, counting the top's cells, the SRAMs
# and the partitions at their outline; the width is fixed by the partition row
[[goal]]
figure = "die_area_um2"
max = 184500
