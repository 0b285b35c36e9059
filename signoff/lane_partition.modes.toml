# HI is the main mode. Each mode reads the same constraints, which take
# their branch from SIGNOFF_MODE.
[[mode]]
name = "HI"
sdc = ["constraints/lane_partition.sdc"]

[[mode]]
name = "LO"
sdc = ["constraints/lane_partition.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/lane_partition.sdc"]

# Port budgets: the delay outside the partition as a share of the period,
# derived from the top's budgets in the budget notes
[[timing.port]]
name = ["phy_tx*"]
modes = ["HI", "LO"]
output_pct = [0, 77]

[[timing.port]]
name = ["phy_ctl_*"]
modes = ["HI", "LO"]
output_pct = [0, 62]

[[timing.port]]
name = ["phy_rx*"]
modes = ["HI", "LO"]
input_pct = [0, 67]

[[timing.port]]
name = ["lrst_n", "ctl_*", "ts_gray*", "reg_*", "rec_*", "win_*", "rx_*"]
modes = ["HI", "LO"]
input_pct = [0, 60]
output_pct = [0, 60]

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
