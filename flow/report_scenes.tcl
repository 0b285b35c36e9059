# SLACK BY SCENE
# Worst setup and hold slack and the setup TNS of each scene, one line
# each, then the worst paths over all scenes.
proc scene_slacks {scene delay} {
  sta::with_output_to_variable text {
    report_checks -path_delay $delay -scenes $scene -format end -group_path_count 100000 -endpoint_path_count 1 -slack_max 0
  }
  set worst ""
  set total 0.0
  foreach {line slack} [regexp -all -inline -line {(-?[0-9.]+) \(VIOLATED\)$} $text] {
    set worst [expr {$worst == "" ? $slack : min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  if {$worst == ""} {
    sta::with_output_to_variable text {
      report_checks -path_delay $delay -scenes $scene -format end -group_path_count 1
    }
    foreach {line slack} [regexp -all -inline -line {(-?[0-9.]+) \(MET\)$} $text] {
      set worst [expr {$worst == "" ? $slack : min($worst, $slack)}]
    }
  }
  return [list $worst $total]
}

proc report_scenes {stage scenes} {
  set reports $::env(BUILD_DIR)/reports
  set summary [open $reports/${stage}_slack.txt w]
  foreach scene $scenes {
    lassign [scene_slacks $scene max] setup tns
    lassign [scene_slacks $scene min] hold hold_tns
    set line [format "%-9s setup %7.1f  tns %9.1f  hold %7.1f  hold tns %9.1f" $scene $setup $tns $hold $hold_tns]
    puts $summary $line
    puts "$stage: $line"
  }
  close $summary
  report_checks -path_delay max -scenes $scenes -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
  report_checks -path_delay min -scenes $scenes -group_path_count 10 -digits 1 > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}
