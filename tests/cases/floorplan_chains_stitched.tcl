# Four chains in name order over every scan flop, without lockup latches
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
set length [expr {([llength $flops] + 3) / 4}]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] == "NULL"} {
    odb::dbITerm_connect $iterm [odb::dbNet_create [ord::get_db_block] "chain_[$inst getName]"]
  }
  return [$iterm getNet]
}

for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
    odb::dbITerm_connect [$flop findITerm SI] $net
    set net [output_net $flop]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  $out disconnect
  $out connect $net
}
