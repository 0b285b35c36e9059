# HI is the main mode. Each mode reads the same constraints, which take
# their branch from SIGNOFF_MODE.
[[mode]]
name = "HI"
sdc = ["constraints/d2d_bist.sdc"]

[[mode]]
name = "LO"
sdc = ["constraints/d2d_bist.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/d2d_bist.sdc"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_sb_in_fifo.u_fifo.wptr_gray", "u_sb_in_fifo.u_fifo.rptr_gray", "u_sb_out_fifo.u_fifo.wptr_gray", "u_sb_out_fifo.u_fifo.rptr_gray"]
reason = "Gray-coded sideband FIFO pointers, one bit per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_sb_in_fifo.u_fifo.w_alive", "u_sb_in_fifo.u_fifo.w_ack", "u_sb_in_fifo.u_fifo.w_ping", "u_sb_in_fifo.u_fifo.w_echo", "u_sb_in_fifo.u_fifo.r_alive", "u_sb_in_fifo.u_fifo.r_ack", "u_sb_in_fifo.u_fifo.r_ping", "u_sb_in_fifo.u_fifo.r_echo", "u_sb_out_fifo.u_fifo.w_alive", "u_sb_out_fifo.u_fifo.w_ack", "u_sb_out_fifo.u_fifo.w_ping", "u_sb_out_fifo.u_fifo.w_echo", "u_sb_out_fifo.u_fifo.r_alive", "u_sb_out_fifo.u_fifo.r_ack", "u_sb_out_fifo.u_fifo.r_ping", "u_sb_out_fifo.u_fifo.r_echo"]
reason = "levels and ping toggles of the sideband FIFOs' reset handshake, each held until the other side answers"

[[crossing]]
scheme = "reset"
from = ["lrst_n", "sbrst_n"]
to = ["u_reset_sync_lclk.stage", "u_reset_sync_sbclk.stage"]
reason = "the block's asynchronous resets into the LCLK and SBCLK reset synchronizers"

[[crossing]]
scheme = "other"
from = ["lrst_n"]
to = ["u_lclk_switch.hi_meta", "u_lclk_switch.hi_enable", "u_lclk_switch.lo_meta", "u_lclk_switch.lo_enable"]
reason = "lclk_switch's two-flop chains reset asynchronously, since LCLK is stopped while lrst_n is low; a release that meets a PLL clock edge settles in the first stage, and both gates stay closed until the second"

[[crossing]]
scheme = "other"
from = ["rate_lo", "u_lclk_switch.hi_meta", "u_lclk_switch.hi_enable", "u_lclk_switch.lo_meta", "u_lclk_switch.lo_enable"]
to = ["u_lclk_switch.hi_meta", "u_lclk_switch.lo_meta"]
reason = "glitch-free clock switch: each branch's first stage samples rate_lo gated by both stages of the other branch, which only fall once rate_lo has moved; the switch's unit bench checks that the two gates never open together"

[[crossing]]
scheme = "qualified"
from = ["u_sb_in_fifo.u_fifo.memory", "u_sb_out_fifo.u_fifo.memory"]
reason = "sideband FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "other"
from = ["u_module*.win_counts"]
reason = "margin counts, held in each partition's receive registers from before win_done rises until the next window; the sequencer takes them only once it has seen win_done, which the partition synchronizes into LCLK"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_module*.scan_in"]
reason = "scan inputs into the partitions' chains: the tester holds them in HI and LO, where scan_en is 0, and shifts them on SHCLK in SHIFT only"
