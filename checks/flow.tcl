read_db $::env(CHECK_DB)
set level $::env(LEVEL)
set reports [file dirname $::env(CHECK_DB)]/reports

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) != ""} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set failures 0
proc item {name pass text} {
  if {!$pass} {
    incr ::failures
  }
  puts [format "%s %s.flow.%s  %s" [expr {$pass ? "PASS" : "FAIL"}] $::level $name $text]
}

# STAGE
# The flow runs as far as it goes; a level that has not reached its final
# routed database fails here until it does.
set stage [file rootname [file tail $::env(CHECK_DB)]]
set routed [regexp {^[78]_} $stage]
item stage [string match 8_* $stage] "latest database $stage"

# PLACEMENT
# check_placement covers standard cells and macros alike.
set placement_ok [expr {![catch {check_placement} message]}]
item placement $placement_ok [expr {$placement_ok ? "legal" : [string range $message 0 200]}]

# SUPPLIES
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
item supplies [expr {[llength $open_supplies] == 0}] \
  "[llength $open_supplies] supply pins on no net [lrange $open_supplies 0 3]"

# ROUTING
if {$routed} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms >= 2 && [$net getWire] == "NULL"} {
      incr unrouted
    }
  }
  item unrouted [expr {$unrouted == 0}] "$unrouted signal nets without wires"
  # A level whose routed database went through the ECO stage is judged on
  # the ECO's routing.
  set counts_file $reports/route_counts.txt
  if {[file exists $reports/eco_counts.txt] && [file mtime $reports/eco_counts.txt] >= [file mtime $counts_file]} {
    set counts_file $reports/eco_counts.txt
  }
  if {[file exists $counts_file] && [regexp {drc ([0-9]+) antennas ([0-9]+)} [read [open $counts_file]] -> drc antennas]} {
    item drc [expr {$drc == 0}] "$drc router DRC markers"
    item antennas [expr {$antennas == 0}] "$antennas antenna violations"
  } else {
    item drc 0 "no readable $counts_file"
  }
}

# SLACK
# The latest stage's report of every scene; a missing or unread report fails.
set slack_file ""
foreach name {final_slack grt_slack cts_slack} {
  if {[file exists $reports/$name.txt]} {
    set slack_file $reports/$name.txt
    break
  }
}
if {$slack_file == ""} {
  item slack 0 "no slack report of a stage after the clock tree in $reports"
} else {
  set scenes 0
  foreach line [split [read [open $slack_file]] "\n"] {
    if {[string trim $line] == ""} {
      continue
    }
    if {![regexp {^(\S+)\s+setup\s+(\S+)\s+tns\s+(\S+)\s+hold\s+(\S+)\s+hold tns\s+(\S+)$} $line -> scene setup tns hold hold_tns]} {
      item slack 0 "unread line in [file tail $slack_file]: $line"
      continue
    }
    incr scenes
    item setup.$scene [expr {$setup >= 0}] "WNS $setup ps, TNS $tns ps ([file tail $slack_file])"
    item hold.$scene [expr {$hold >= 0}] "WNS $hold ps, TNS $hold_tns ps ([file tail $slack_file])"
  }
  if {$scenes == 0} {
    item slack 0 "no scene in $slack_file"
  }
}

if {$failures} {
  puts "flow check of $level: $failures items failed"
} else {
  puts "flow check of $level: every item passed"
}
