# laypnr's placer and setup repair read the clock-gating checks at the two
# clock gate enables of lclk_switch about 1,000 ps worse than its timer does
# (which gives +520 ps there). A miss that large makes the repair take the
# target for out of reach and stop early, so both ends are left out of
# placement and repair, and the exception is lifted before the reports.
set switch_enables [get_pins -quiet {u_lclk_switch.u_gate_*.u_icg/ENA}]
if {[llength $switch_enables] > 0} {
  set_false_path -to $switch_enables
}
