source checks/flat_design.tcl

set failures 0
set scene [string tolower $mode].[string tolower $corner]
proc item {name pass text} {
  if {!$pass} {
    incr ::failures
  }
  puts [format "%s d2d_bist.flat_timing.%s.%s  %s" [expr {$pass ? "PASS" : "FAIL"}] $::scene $name $text]
}

# SOURCES
# Figures on estimated parasitics are no sign-off figures, so that item
# fails until both levels come from routed layouts.
set estimated {}
foreach level {lane_partition d2d_bist} {
  set stream [open $netlists/$level.source]
  set source [string trim [read $stream]]
  close $stream
  puts "source $level: $source"
  if {![string match "*parasitics extracted*" $source]} {
    lappend estimated $level
  }
}
item parasitics [expr {[llength $estimated] == 0}] \
  [expr {[llength $estimated] ? "estimated from placement at [join $estimated { and }]" : "extracted from the routed layouts"}]

# GROUPS
# The PHY ports, and every path across a partition's pins between the
# top's registers and the partition's. Each group must hold a timed path.
set groups [list \
  phy_tx [list -to [get_ports phy_tx_m*]] \
  phy_rx [list -from [get_ports phy_rx_m*]] \
  phy_ctl [list -to [get_ports phy_ctl_*]]]
foreach {group pattern} {reg reg_* rec rec_* win win_* ts_gray ts_gray* ctl ctl_* rx_status rx_* reset lrst_n} {
  set pins {}
  foreach partition $partitions {
    lappend pins {*}[get_pins -quiet $partition/$pattern]
  }
  lappend groups $group [list -through $pins]
}
if {$mode == "SHIFT"} {
  set pins {}
  foreach partition $partitions {
    lappend pins {*}[get_pins -quiet $partition/scan_*]
  }
  lappend groups scan [list -through $pins]
}

foreach {group selection} $groups {
  foreach {delay check} {max setup min hold} {
    set worst [worst_path $delay {*}$selection]
    if {$worst == ""} {
      item $group.$check 0 "no timed path"
      continue
    }
    lassign $worst slack endpoint
    item $group.$check [expr {$slack >= 0}] [format "worst %s slack %+.1f ps at %s" $check $slack $endpoint]
  }
}

if {$failures > 0} {
  puts "flat_timing check of d2d_bist in $scene: $failures items failed"
  exit 1
}
puts "flat_timing check of d2d_bist in $scene: every item passed"
