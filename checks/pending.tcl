lassign $argv pending_file key_pattern
set logs [lrange $argv 2 end]

# PENDING ROWS
set rows {}
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line == "" || [string index $line 0] == "#"} {
      continue
    }
    set key [lindex [split $line] 0]
    if {[string first : $key] < 0 && [string match $key_pattern $key]} {
      lappend rows $key [string trim [string range $line [string length $key] end]]
    }
  }
  close $stream
}

# FAILED ITEMS
# A log without its summary line comes from a run that did not finish.
set failed {}
set faults 0
foreach log $logs {
  if {![file exists $log]} {
    puts "FAIL $log is missing"
    incr faults
    continue
  }
  set stream [open $log]
  set text [read $stream]
  close $stream
  if {![regexp -line {check of [^:]+: (every item passed|[0-9]+ items failed)$} $text]} {
    puts "FAIL $log did not finish"
    incr faults
  }
  foreach {line key} [regexp -all -inline -line {^FAIL (\S+)} $text] {
    lappend failed $key
  }
}

# Every failed item must be listed, and every listed row must still fail.
set used {}
foreach key $failed {
  set listed 0
  foreach {row reason} $rows {
    if {[string match $row $key]} {
      set listed 1
      lappend used $row
      puts "pending $key ($reason)"
      break
    }
  }
  if {!$listed} {
    puts "FAIL $key is not in $pending_file"
    incr faults
  }
}
# A row under which nothing fails is stale. make signoff sets
# PENDING_STRICT and fails on it; elsewhere, where a flow run may land a
# few picoseconds apart from the one the row was written on, it is a note.
set strict [expr {[info exists ::env(PENDING_STRICT)] && $::env(PENDING_STRICT) == 1}]
foreach {row reason} $rows {
  if {[lsearch -exact $used $row] < 0} {
    if {$strict} {
      puts "FAIL $pending_file lists $row, under which nothing fails"
      incr faults
    } else {
      puts "note: $pending_file lists $row, under which nothing fails; remove the row"
    }
  }
}

puts "[llength $failed] items failed, $faults not accounted for"
exit [expr {$faults > 0}]
