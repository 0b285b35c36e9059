set mode $::env(SIGNOFF_MODE)
set corner $::env(CHECK_CORNER)
set netlists $::env(CHECK_NETLISTS)

# TOP DESIGN
# The top alone, with the partitions by their timing views, as sign-off
# reads it. No hook of the flow is sourced here.
foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $netlists/d2d_bist.v
link_design d2d_bist
read_spef $netlists/d2d_bist.$corner.spef

# A test case edits the design in this session only.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) != ""} {
  source $::env(CHECK_EDIT)
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set failures 0
set scene [string tolower $mode].[string tolower $corner]
proc item {name pass text} {
  if {!$pass} {
    incr ::failures
  }
  puts [format "%s d2d_bist.switch.%s.%s  %s" [expr {$pass ? "PASS" : "FAIL"}] $::scene $name $text]
}

set stream [open $netlists/d2d_bist.source]
puts "source d2d_bist: [string trim [read $stream]]"
close $stream

# CLOCK GATE ENABLES
# Setup and hold of each branch's enable at its clock gate, against the
# rising edge of that branch's PLL clock, where the gate's latch closes.
foreach gate {gate_hi gate_lo} {
  set enable [get_pins -quiet u_lclk_switch.u_$gate.u_icg/ENA]
  if {[llength $enable] == 0} {
    item $gate 0 "no enable pin u_lclk_switch.u_$gate.u_icg/ENA"
    continue
  }
  foreach {delay check} {max setup min hold} {
    sta::with_output_to_variable text {
      report_checks -path_delay $delay -to $enable -format end -digits 1
    }
    if {![regexp -line {^\S+ \(.*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $text -> required arrival slack]} {
      item $gate.$check 0 "no timed path to the enable"
      continue
    }
    sta::with_output_to_variable path {
      report_checks -path_delay $delay -to $enable -format short
    }
    regexp -line {^Startpoint: (\S+)} $path -> start
    item $gate.$check [expr {$slack >= 0}] [format "%s slack %+.1f ps from %s" $check $slack $start]
  }
}

if {$failures > 0} {
  puts "switch check of d2d_bist in $scene: $failures items failed"
  exit 1
}
puts "switch check of d2d_bist in $scene: every item passed"
