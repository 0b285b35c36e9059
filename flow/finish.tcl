source flow/libraries.tcl
read_db $::env(BUILD_DIR)/$::env(FINISH_SOURCE).odb
set final $::env(BUILD_DIR)/8_final

# FILL
# Plain fillers only, in every threshold flavour, since a gap takes the
# implant of its neighbours. Decap cells dropped in after routing can break
# spacing to the wires beside them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# FINAL DATABASE
# Extraction and the final timing read the DEF in sessions of their own.
write_def $final.def
write_db $final.odb
write_verilog $final.v
