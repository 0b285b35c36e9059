source flow/libraries.tcl
source flow/corners.tcl
read_db $::env(BUILD_DIR)/$::env(FINISH_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/modes.tcl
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
# The DEF and database are written before extraction, which drops the
# router's patches.
write_def $final.def
write_db $final.odb
write_verilog $final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef
source flow/report_scenes.tcl
report_scenes final $scenes
