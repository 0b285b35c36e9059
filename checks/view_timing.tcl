set level $::env(LEVEL)
set mode $::env(SIGNOFF_MODE)
set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set out $::env(CHECK_OUT)
set netlists $::env(CHECK_NETLISTS)
set scene [string tolower $mode.$corner]
set load 5.0
suppress_message STA 3442

# NETLIST SIDE
# The level's netlist and parasitics with the constraints that its model
# was written from. The top is flat, each partition timed through its own
# cells and wires.
if {$side == "netlist"} {
  if {$level == "d2d_bist"} {
    source checks/flat_design.tcl
  } else {
    foreach lib $::env(LIBS) {
      read_liberty $lib
    }
    read_verilog $netlists/$level.v
    link_design $level
    read_spef $netlists/$level.$corner.spef
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
  }

  # A generated clock joins the family of its master, as the timer writes
  # them back. The roots and the global derates go to the model's side.
  write_sdc $out/$level.$corner.written.sdc
  set stream [open $out/$level.$corner.written.sdc]
  set written [read $stream]
  close $stream
  set masters [dict create]
  foreach {line name master} [regexp -all -inline -line \
      {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\]} $written] {
    dict set masters $name $master
  }
  set families [dict create]
  set boundary [open $out/$level.$corner.boundary.sdc w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set root $name
    while {[dict exists $masters $root]} {
      set root [dict get $masters $root]
    }
    if {$root == $name} {
      puts $boundary "create_clock -name $name -period [get_property $clock period] \[get_ports [get_full_name [get_property $clock sources]]\]"
    }
    dict lappend families $root $name
  }
  foreach line [regexp -all -inline -line {^set_timing_derate [^\[]*$} $written] {
    puts $boundary $line
  }
  close $boundary

  # Wrapper with the level's ports, bus by bus
  set buses [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [expr {[get_property $port direction] == "input" ? "input" : "output"}]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      dict lappend buses $base $index
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set stream [open $out/${level}_model.v w]
  puts $stream "module ${level}_model ([join [dict keys $buses] {, }]);"
  dict for {name indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $stream "  [dict get $directions $name] $range$name;"
  }
  puts $stream "  $level u_model ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
  puts $stream "endmodule"
  close $stream
}

# MODEL SIDE
# The model alone in a wrapper with the same ports, clocked at the same
# roots, with the same global derates.
if {$side == "view"} {
  read_liberty $::env(CHECK_VIEW)
  read_verilog $out/${level}_model.v
  link_design ${level}_model
  read_sdc $out/$level.$corner.boundary.sdc
  set_propagated_clock [all_clocks]
  set families [dict create]
  foreach clock [all_clocks] {
    dict set families [get_name $clock] [get_name $clock]
  }
}

# BOUNDARY
# The model writer's own conditions: no port delays, no uncertainty, ideal
# edges at the inputs. Every output carries the block's 5 fF load, so that
# the model's load tables are read away from their own point.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
set_clock_uncertainty 0 [all_clocks]
set_input_transition 0 [all_inputs]
set_load $load [all_outputs]

set roots [dict keys $families]
set sources {}
foreach root $roots {
  lappend sources [get_full_name [get_property [get_clocks $root] sources]]
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $sources} {
    lappend data_inputs $port
  }
}

# PORT SLACK
# Each root clock in turn launches every input and captures every output at
# its port edge, and each port keeps its worst path into or out of that
# clock's family, with its type: a check, or a bound of the constraints.
proc worst {args} {
  set found {}
  foreach end [find_timing_paths {*}$args -path_delay min_max -group_path_count 1] {
    set kind [expr {[$end min_max] == "max" ? "setup" : "hold"}]
    set type [expr {[$end is_path_delay] ? "bound" : "check"}]
    dict set found $kind [list [sta::time_sta_ui [$end slack]] $type]
  }
  return $found
}

set rows [dict create]
foreach root $roots {
  set family [get_clocks [dict get $families $root]]
  set source [get_full_name [get_property [get_clocks $root] sources]]
  set_input_delay 0 -clock $root $data_inputs
  set_output_delay 0 -clock $root [all_outputs]
  foreach port $data_inputs {
    dict for {kind result} [worst -from $port -to $family] {
      dict set rows [list [get_full_name $port] $source $kind] [list input {*}$result]
    }
  }
  foreach port [all_outputs] {
    dict for {kind result} [worst -from $family -to $port] {
      dict set rows [list [get_full_name $port] $source $kind] [list output {*}$result]
    }
  }
  unset_input_delay -clock $root $data_inputs
  unset_output_delay -clock $root [all_outputs]
}
set stream [open $out/$level.$corner.$side.tsv w]
dict for {key row} $rows {
  puts $stream [join [concat $key $row] \t]
}
close $stream
puts "$side: [dict size $rows] port slacks of $level in $mode at $corner"
if {$side == "netlist"} {
  exit
}

# COMPARISON
# The check is there for a model written in the wrong setting. Read at SS,
# the partition's FF model moves 2,192 of its 2,208 port paths by more
# than 5 ps, and by up to 171 ps. Read in LO, the top's HI model times its
# ports from tclk_hi, the netlist from tclk_lo, and 16,889 port paths stand
# on one side only. A model without extracted wires gave the partition's
# LCLK insertion 45 ps short. The tolerance of 5 ps stays above
# the models' own approximations, because a model folds the nets at its
# pins into pin capacitances and load tables and is read between table
# points. These came to 0.6 ps on the partition and 3.2 ps at the top,
# where the partition's model stands in for its netlist.
#
# Ports under a bound of the constraints (scan ports, crossings) carry an
# exception that a model cannot hold, so they are counted and not compared.
set tolerance 5.0
set failures 0
proc item {name pass text} {
  if {!$pass} {
    incr ::failures
  }
  puts [format "%s %s.view_timing.%s.%s  %s" [expr {$pass ? "PASS" : "FAIL"}] $::level $::scene $name $text]
}

set netlist [dict create]
set stream [open $out/$level.$corner.netlist.tsv]
foreach line [split [string trim [read $stream]] \n] {
  lassign [split $line \t] port clock kind direction slack type
  dict set netlist [list $port $clock $kind] [list $direction $slack $type]
}
close $stream

set excepted {}
dict for {key row} $netlist {
  if {[lindex $row 2] == "bound"} {
    lappend excepted [lrange $key 0 1]
  }
}
set missing {}
set compared [dict create input 0 output 0]
set over [dict create input 0 output 0]
set worst [dict create]
foreach key [lsort -unique [concat [dict keys $netlist] [dict keys $rows]]] {
  if {[lrange $key 0 1] in $excepted} {
    continue
  }
  if {![dict exists $netlist $key] || ![dict exists $rows $key]} {
    lappend missing "[join $key { }] ([expr {[dict exists $rows $key] ? "model" : "netlist"}] only)"
    continue
  }
  lassign [dict get $netlist $key] direction slack type
  set difference [expr {[lindex [dict get $rows $key] 1] - $slack}]
  dict incr compared $direction
  if {abs($difference) > $tolerance} {
    dict incr over $direction
  }
  if {![dict exists $worst $direction] || abs($difference) > abs([lindex [dict get $worst $direction] 0])} {
    dict set worst $direction [list $difference [join $key { }]]
  }
}

foreach direction {input output} {
  if {[dict get $compared $direction] == 0} {
    item ${direction}s 0 "no port path compared"
    continue
  }
  lassign [dict get $worst $direction] difference where
  item ${direction}s [expr {[dict get $over $direction] == 0}] [format \
    "%d paths, %d beyond %.1f ps; model against netlist at most %+.2f ps, at %s" \
    [dict get $compared $direction] [dict get $over $direction] $tolerance $difference $where]
}
item coverage [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "[llength $missing] paths on one side only: [join [lrange $missing 0 4] {, }]" : "every port path on both sides"}]
puts "NOTE $level.view_timing.$scene.bounds  [llength [lsort -unique $excepted]] port and clock pairs under a bound of the constraints, not compared"

if {$failures > 0} {
  puts "view_timing check of $level in $mode at $corner: $failures items failed"
  exit 1
}
puts "view_timing check of $level in $mode at $corner: every item passed"
