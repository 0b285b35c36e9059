# One two-input AND gate of the partition made an OR gate
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^AND2x2_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> flavour]} {
    $inst swapMaster [$db findMaster OR2x2_ASAP7_75t_$flavour]
    puts "case: [$inst getName] is now an OR gate"
    break
  }
}
