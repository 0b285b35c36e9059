source flow/libraries.tcl
set level $::env(LEVEL)
set database $::env(CHECK_DB)
set out $::env(CHECK_OUT)
if {[file extension $database] == ".def"} {
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]

# NETLIST
# Physical cells have no function and no timing, so they stay out.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$level.v

# PARASITICS
# A final layout takes the flow's final extraction beside it, which is the
# one sign-off makes. The router's own extraction of the sixth top routing
# read the paths into the partitions up to 38 ps slower, so it serves only
# a routed database without that file. A placed one can only be estimated,
# and the flat timing says so.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
set final_spef [file rootname $database].spef
file delete -force $out/$level.spef
if {$routed && [file exists $final_spef] && [file mtime $final_spef] >= [file mtime $database]} {
  file link -symbolic $out/$level.spef [file normalize $final_spef]
  set parasitics "extracted ($final_spef)"
} elseif {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/$level.spef
  set parasitics "extracted by the router"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $out/$level.spef
  set parasitics estimated
}

# The kit has one set of extraction rules, so both corners read one file.
file delete -force $out/$level.SS.spef $out/$level.FF.spef
file link -symbolic $out/$level.SS.spef $level.spef
file link -symbolic $out/$level.FF.spef $level.spef
set stream [open $out/$level.source w]
puts $stream "$database, parasitics $parasitics"
close $stream

# SCAN CHAINS
# Each chain from its scan_in port to its scan_out port: the scan flops on
# it, the inverting stages (every QN and every inverter) and, at the top,
# the partition chains that it passes through.
proc chain_next {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      return [list out [$bterm getName] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [$master getName]] && $pin == "SI"} {
      return [list flop [$iterm getInst] 0]
    }
    if {[$master getName] == "lane_partition" && [string match {scan_in\[*} $pin]} {
      return [list partition $iterm 0]
    }
  }
  if {$depth >= 64} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|DLL)} [$master getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
        set stop [chain_next [$output getNet] [expr {$depth + 1}]]
        if {[llength $stop] > 0} {
          lassign $stop kind object inversions
          if {[string match INV* [$master getName]]} {
            incr inversions
          }
          return [list $kind $object $inversions]
        }
      }
    }
  }
  return {}
}

set stream [open $out/$level.chains w]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  set partitions {}
  set end ""
  set seen [dict create]
  while {$net != "NULL" && $end == ""} {
    set stop [chain_next $net 0]
    if {[llength $stop] == 0} {
      break
    }
    lassign $stop kind object stage_inversions
    incr inversions $stage_inversions
    if {$kind == "out"} {
      regexp {\[([0-9]+)\]} $object -> end
    } elseif {$kind == "flop"} {
      if {[dict exists $seen [$object getName]]} {
        break
      }
      dict set seen [$object getName] 1
      incr flops
      incr inversions
      set net [[$object findITerm QN] getNet]
    } else {
      regexp {\[([0-9]+)\]} [[$object getMTerm] getName] -> partition_chain
      lappend partitions [list [[$object getInst] getName] $partition_chain]
      set net [[[$object getInst] findITerm "scan_out\[$partition_chain\]"] getNet]
    }
  }
  if {$end == ""} {
    set end none
  }
  puts $stream [list $index $end $flops $inversions $partitions]
}
close $stream
puts "netlist of $level written from $database, parasitics $parasitics"
