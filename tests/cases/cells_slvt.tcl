# Every LVT and RVT logic cell that has an SLVT twin swapped for it
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> cell flavour] && ![string match TAPCELL* $cell]} {
    set twin [$db findMaster ${cell}_ASAP7_75t_SL]
    if {$twin != "NULL"} {
      $inst swapMaster $twin
    }
  }
}
