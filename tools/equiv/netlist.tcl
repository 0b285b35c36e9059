# NETLIST OF THE LATEST DATABASE
read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# A test case edits the database in this session only.
if {[info exists ::env(EQUIV_EDIT)] && $::env(EQUIV_EDIT) != ""} {
  source $::env(EQUIV_EDIT)
}

# The chains count as stitched once any scan flop has its SI connected.
set stitched 0
set open_inputs 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input == "NULL"} {
    continue
  }
  if {[$scan_input getNet] != "NULL"} {
    set stitched 1
  } else {
    incr open_inputs
  }
}
set stream [open $::env(EQUIV_NETLIST).stitched w]
puts $stream $stitched
close $stream

# Stitched scan outputs carry the chains, which the RTL does not have, so
# they leave the copy here and the reference.
if {$stitched} {
  foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog $::env(EQUIV_NETLIST)

# OPEN SCAN INPUTS
# Before stitching every SI is open, and the checker refuses an open pin
# that it compares. The copy ties them to 0, which scan_en at 0 never reads.
if {$open_inputs > 0} {
  set stream [open $::env(EQUIV_NETLIST)]
  set text [read $stream]
  close $stream
  set count [regsub -all {(\n\s*SDFHx[0-9]_ASAP7_75t_[A-Z]+\s+\S+\s+\()} $text "\\1.SI(1'b0),\n    " text]
  set stream [open $::env(EQUIV_NETLIST) w]
  puts -nonewline $stream $text
  close $stream
  puts "netlist: $open_inputs open SI pins, $count tied to 0"
}
