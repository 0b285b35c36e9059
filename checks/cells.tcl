read_db $::env(CHECK_DB)
set level $::env(LEVEL)

# A test case edits the database in this session only.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) != ""} {
  source $::env(CHECK_EDIT)
}

# THRESHOLD FLAVOURS
# Logic cells by the flavour in their name; taps, fillers, decaps and
# macros are not counted.
set slvt_limit 0.28
set counts [dict create L 0 SL 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
set share [expr {double([dict get $counts SL]) / max($cells, 1)}]
set pass [expr {$cells > 0 && $share <= $slvt_limit}]
puts [format "%s %s.cells.slvt  SLVT %.1f%% of %d cells (LVT %d, SLVT %d, RVT %d), limit %.0f%%" \
  [expr {$pass ? "PASS" : "FAIL"}] $level [expr {100 * $share}] $cells \
  [dict get $counts L] [dict get $counts SL] [dict get $counts R] [expr {100 * $slvt_limit}]]

if {!$pass} {
  puts "cells check of $level: 1 items failed"
  exit 1
}
puts "cells check of $level: every item passed"
