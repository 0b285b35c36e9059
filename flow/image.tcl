# PLACED LAYOUT PICTURE
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cell outlines and macros over the M5 to M7 straps. Cell pins and the
# lower layers would hide the placement at this scale.
set options {}
foreach layer {M1 M2 M3 M4 V0 V1 V2 V3 V4 V5 V6 V7 M8 M9 V8 V9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
foreach control {Nets/Signal Nets/Clock Misc/Instances/Pins Misc/Instances/Names Misc/Instances/Blockages} {
  lappend options -display_option [list $control false]
}
save_image -width 900 {*}$options $::env(IMAGE_FILE)
