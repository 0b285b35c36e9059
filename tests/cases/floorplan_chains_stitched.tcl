# Chains in name order over every scan flop, without lockup latches: four
# at the partition, and at the top eight on scan_in[39:32]
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
if {[$block findInst u_module0] == "NULL"} {
  set ports {0 1 2 3}
} else {
  set ports {32 33 34 35 36 37 38 39}
}
set length [expr {([llength $flops] + [llength $ports] - 1) / [llength $ports]}]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] == "NULL"} {
    odb::dbITerm_connect $iterm [odb::dbNet_create [ord::get_db_block] "chain_[$inst getName]"]
  }
  return [$iterm getNet]
}

foreach port $ports {
  set chain [lsearch $ports $port]
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  foreach flop [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
    odb::dbITerm_connect [$flop findITerm SI] $net
    set net [output_net $flop]
  }
  set out [$block findBTerm "scan_out\[$port\]"]
  $out disconnect
  $out connect $net
}
