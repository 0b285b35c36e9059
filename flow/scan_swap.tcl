# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and name. The master
# cannot be swapped in place, as SDFH has two more pins, so each flop is
# made anew on the same nets. SE goes to scan_en now, and SI stays open
# until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  error "scan swap: no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    odb::dbITerm_connect [$scan_inst findITerm $pin] $net
  }
  odb::dbITerm_connect [$scan_inst findITerm SE] $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
