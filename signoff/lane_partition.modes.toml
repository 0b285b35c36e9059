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
# derived from the top's budgets in the budget notes. The PHY ports are timed
# at the pins, phy_tx and phy_ctl against the forwarded clock.
[[timing.port]]
name = ["phy_txclk"]
modes = ["HI", "LO"]
output_pct = [0, 50]

[[timing.port]]
name = ["phy_tx*"]
modes = ["HI", "LO"]
output_pct = [0, 65]
against = "pin"

[[timing.port]]
name = ["phy_ctl_*"]
modes = ["HI", "LO"]
output_pct = [0, 50]
against = "pin"

# The constraints write phy_rx as 60% plus 5 ps against RCLK. Sign-off reads
# that 58.7 ps lower against the rclk pin's edge at SS (0.3463 ns in HI,
# runs/partition-phy-pins.rst), as if the edge came behind the receive root, so the
# partition's own budget here is the 51% that it reads
[[timing.port]]
name = ["phy_rx*"]
modes = ["HI", "LO"]
input_pct = [0, 51]
against = "pin"

[[timing.port]]
name = ["lrst_n", "ctl_*", "ts_gray*", "reg_*", "rec_*", "win_*", "rx_*"]
modes = ["HI", "LO"]
input_pct = [3.75, 65]
output_pct = [0, 65]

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

# CROSSINGS
# Registers behind the receive root mux form their own domain (LCLK+RCLK).
[[crossing]]
scheme = "synchroniser"
from = ["u_timestamp_sync.gray_lclk", "u_record_fifo.u_fifo.wptr_gray", "u_record_fifo.u_fifo.rptr_gray"]
reason = "Gray code that moves one bit per step: the timestamp, registered at the pin, and the record FIFO pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_record_fifo.u_fifo.w_alive", "u_record_fifo.u_fifo.w_ack", "u_record_fifo.u_fifo.w_ping", "u_record_fifo.u_fifo.w_echo", "u_record_fifo.u_fifo.r_alive", "u_record_fifo.u_fifo.r_ack", "u_record_fifo.u_fifo.r_ping", "u_record_fifo.u_fifo.r_echo"]
reason = "levels and ping toggles of the record FIFO's reset handshake, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge"]
reason = "toggle request and answer of the command and snapshot handshake"

[[crossing]]
scheme = "synchroniser"
from = ["sweep_lclk", "u_margin_window.open_lclk", "u_margin_window.counting"]
reason = "margin window levels: win_sweep and win_open registered in LCLK, and the receive side's counting state"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_activity_monitor.toggle"]
reason = "RCLK activity toggle, read in LCLK for a change only"

[[crossing]]
scheme = "reset"
from = ["lrst_retimed", "rx_arst_n_q"]
reason = "asynchronous inputs of the receive reset synchronizers, registered in LCLK so that they never glitch"

[[crossing]]
scheme = "qualified"
from = ["u_regs.capture_bits", "u_regs.capture_errors", "u_regs.capture_flags", "u_regs.capture_drops", "u_regs.capture_locked_lanes"]
reason = "snapshot held in receive registers from before the answer toggles; LCLK takes it on the synchronized answer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.lane_config", "u_regs.user_word", "u_regs.request_bits", "u_regs.request_snapshot", "u_regs.request_lane", "u_regs.preset_value", "u_rx_clock_select.loopback_on"]
reason = "configuration and command held in LCLK registers while the request is open; the receive side takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_record_fifo.u_fifo.memory"]
reason = "record FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["g_generator[*].u_generator.tx_word"]
to = ["g_checker[*].u_checker.input_word"]
reason = "loopback words, chosen only when the root carries LCLK; the select is a receive copy taken on the synchronized request"
