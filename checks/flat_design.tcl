# FLAT DESIGN
# The top's netlist is linked with the partition's, so that every partition
# instance is timed through its own cells. Each level's parasitics are read
# at its own place in the hierarchy.
set mode $::env(SIGNOFF_MODE)
set corner $::env(CHECK_CORNER)
set netlists $::env(CHECK_NETLISTS)
set partitions {}
for {set module 0} {$module < 8} {incr module} {
  lappend partitions u_module$module
}

foreach lib [concat $::env(LIBS) $::env(SRAM_LIBS)] {
  read_liberty $lib
}
read_verilog $netlists/lane_partition.v
read_verilog $netlists/d2d_bist.v
link_design d2d_bist

read_spef $netlists/d2d_bist.$corner.spef
foreach partition $partitions {
  read_spef -path $partition $netlists/lane_partition.$corner.spef
}

# A test case edits the design in this session only.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) != ""} {
  source $::env(CHECK_EDIT)
}

# CONSTRAINTS
# The SDC asks for the mean clock arrival once for each group of ports and
# for the registers of a clock once for each scan port. On the flat design
# each answer takes seconds, and the SDC then takes minutes, so while it is
# read each answer is kept for its arguments. Neither depends on the port
# delays that the SDC sets in between.
set kept [dict create]
proc keep_answers {command} {
  rename ::$command ::${command}_uncached
  proc ::$command {args} [string map [list COMMAND $command] {
    if {![dict exists $::kept COMMAND $args]} {
      dict set ::kept COMMAND $args [::COMMAND_uncached {*}$args]
    }
    return [dict get $::kept COMMAND $args]
  }]
}
proc restore_answers {command} {
  rename ::$command ""
  rename ::${command}_uncached ::$command
}

# The helper that gives the mean arrival is loaded by the SDC itself.
proc keep_mean_arrivals {args} {
  if {[info commands ::at_mean_arrival] != "" && [info commands ::at_mean_arrival_uncached] == ""} {
    keep_answers at_mean_arrival
  }
}
trace add execution source leave keep_mean_arrivals
keep_answers all_registers

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
trace remove execution source leave keep_mean_arrivals
restore_answers all_registers
set_propagated_clock [all_clocks]

# Slack and endpoint of the worst path of each kind, over all path groups.
# An empty list means no timed path.
proc worst_path {delay args} {
  sta::with_output_to_variable text {
    report_checks -path_delay $delay {*}$args -format end -group_path_count 1 -digits 1
  }
  set worst {}
  foreach {line endpoint required arrival slack} \
    [regexp -all -inline -line {^(\S+) \(.*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $text] {
    if {$worst == "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $endpoint $required $arrival]
    }
  }
  return $worst
}
