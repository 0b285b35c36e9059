# Back to the constraints as written, for the reports and the database.
set switch_enables [get_pins -quiet {u_lclk_switch.u_gate_*.u_icg/ENA}]
if {[llength $switch_enables] > 0} {
  unset_path_exceptions -to $switch_enables
}
