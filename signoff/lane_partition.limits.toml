# lane_partition: the specification's limits for the hardened lane partition
kind = "block"
kit = "asap7"
cells = 72000                     # twice the planned 36,000 cells

[limits]
ir_drop_pct = 1.0                 # 1% of the 3% static drop budget; the top takes 2%

[routing]
top_layer = "M6"

# LCLK and RCLK at 24 GT/s (1.5 GHz)
[[timing.clock]]
name = ["*"]
modes = ["HI"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.02]

# LCLK and RCLK at 16 GT/s (1.0 GHz)
[[timing.clock]]
name = ["*"]
modes = ["LO"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

# SHCLK, scan shift
[[timing.clock]]
name = ["*"]
modes = ["SHIFT"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline: 72% of the core at the start, every synthesized cell counted, the
# receive delay line included; the width is fixed by the top's row
[[goal]]
figure = "die_area_um2"
max = 10800
