# PLACED LAYOUT PICTURE
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# A placed layout shows cell and macro outlines alone, since pins, wires
# and supply straps would hide the placement at this scale. A routed one
# shows its signal and clock wires above M1, without the supply straps.
set routed [string match *final* [file tail $::env(DEF_FILE)]]
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad}
set controls {Nets/Signal Nets/Clock Nets/Power Nets/Ground Misc/Instances/Pins Misc/Instances/Names}
if {$routed} {
  set hidden {M1 V0 M8 M9 V7 V8 V9 Pad}
  set controls {Nets/Power Nets/Ground Misc/Instances/Pins Misc/Instances/Names}
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
foreach control $controls {
  lappend options -display_option [list $control false]
}
# On the top a cell is smaller than a pixel, so its placement is shown as
# density instead.
set die [[ord::get_db_block] getDieArea]
if {[ord::dbu_to_microns [$die dx]] > 200} {
  lappend options -display_option [list {Heat Maps/Placement Density} true]
}

# The longer side is 900 pixels.
set width [expr {int(900 * min(1.0, double([$die dx]) / [$die dy]))}]
save_image -width $width {*}$options $::env(IMAGE_FILE)
