set folder [lindex $argv 0]
set names [lsort [lrange $argv 1 end]]

# COMMIT
# A tree with changes to tracked files is marked dirty, since its files
# are not those of the commit named.
set describe [exec git describe --always --dirty]
set commit [exec git rev-parse HEAD]
set changes [exec git status --porcelain --untracked-files=no]
puts "commit $describe $commit [expr {$changes == "" ? "clean" : "dirty"}]"

# NOTES
puts "note parasitics: the kit has one set of extraction rules, so LEVEL.SS.spef, LEVEL.TT.spef and LEVEL.FF.spef\
  hold the same extraction, as the sign-off run's own three files do"
puts "note constraints: LEVEL.MODE.CORNER.sdc as the timer holds constraints/LEVEL.sdc in that mode at that corner,\
  the port budgets counted from that corner's mean clock arrival, in ps and fF; the top's with the partition's\
  views, with which the top was built and is signed off"
puts "note timing models: LEVEL.MODE.CORNER.lib, library LEVEL_MODE_CORNER in lower case, the model of that mode at\
  that corner, from the constraints without their driving cells, each checked against its level's netlist in\
  checks/; the top's with the partition's model of the same mode and corner"
puts "note timing models: the top's leave out the clock path that their mode holds off, the LO clock gate of\
  lclk_switch in HI, its HI clock gate in LO, and the functional inputs of both test clock muxes in SHIFT"
puts "note netlists: LEVEL.v is the routed netlist, LEVEL_sim.v the same without fill and tap cells"
puts "note layout: the SRAMs fakeram_256x64 and fakeram_256x128 have no layout in the kit and stay empty cells in\
  d2d_bist.gds"

# FILES
# Only the files that the hand-off rules name; a missing one fails.
foreach name $names {
  set path $folder/$name
  if {![file isfile $path]} {
    puts stderr "manifest: $path is missing"
    exit 1
  }
  set md5 [lindex [exec md5sum $path] 0]
  puts [format "md5 %s %12d %s" $md5 [file size $path] $name]
}
