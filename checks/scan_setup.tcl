lassign $argv level netlists out
set failures 0
proc item {name pass text} {
  if {!$pass} {
    incr ::failures
  }
  puts [format "%s %s.scan_shift.%s  %s" [expr {$pass ? "PASS" : "FAIL"}] $::level $name $text]
}

# CHAINS
# One line a chain: scan_in bit, scan_out bit or none, scan flops,
# inverting stages, and the partition chains that it passes through.
proc read_chains {file} {
  set stream [open $file]
  set chains [dict create]
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] == 5} {
      dict set chains [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $stream
  return $chains
}
set chains [read_chains $netlists/$level.chains]
if {$level == "d2d_bist"} {
  set partition_chains [read_chains $netlists/lane_partition.chains]
}

# Chains whose structure is already wrong are not simulated.
set simulated {}
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] end flops inversions partitions
  set broken ""
  foreach stop $partitions {
    lassign $stop instance partition_chain
    lassign [dict get $partition_chains $partition_chain] partition_end partition_flops partition_inversions
    if {$partition_end != $partition_chain} {
      set broken "its partition chain $instance scan_in\[$partition_chain\] is broken"
      break
    }
    incr flops $partition_flops
    incr inversions $partition_inversions
  }
  if {$flops == 0 && $end == "none"} {
    item chain_$index 0 "not stitched: scan_in\[$index\] reaches no scan flop"
  } elseif {$broken != ""} {
    item chain_$index 0 "scan_in\[$index\]: $broken"
  } elseif {$end != $index} {
    item chain_$index 0 "scan_in\[$index\] ends at scan_out\[$end\] after $flops flops"
  } else {
    lappend simulated [list $index $flops [expr {$inversions % 2}]]
  }
}
if {[dict size $chains] == 0} {
  item chains 0 "no scan_in port"
}

# BENCH SETTINGS
set stream [open $out/scan_setup.svh w]
puts $stream "localparam string LEVEL = \"$level\";"
puts $stream "localparam int PORTS = [dict size $chains];"
puts $stream "localparam int CHAINS = [llength $simulated];"
puts $stream "localparam int FAILED_BEFORE = $failures;"
puts $stream "localparam int PORT \[CHAINS\] = '{[join [lmap chain $simulated {lindex $chain 0}] {, }]};"
puts $stream "localparam int LENGTH \[CHAINS\] = '{[join [lmap chain $simulated {lindex $chain 1}] {, }]};"
puts $stream "localparam bit INVERTED \[CHAINS\] = '{[join [lmap chain $simulated {lindex $chain 2}] {, }]};"
close $stream

set stream [open $out/scan_dut.svh w]
if {$level == "d2d_bist"} {
  puts $stream "d2d_bist dut (.shclk(clock), .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));"
} else {
  puts $stream "lane_partition dut (.lclk(clock), .rclk(1'b0), .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));"
}
close $stream

# Nothing left to simulate: the summary comes from here.
if {[llength $simulated] == 0} {
  puts "scan_shift check of $level: $failures items failed"
  exit 1
}
exit 0
