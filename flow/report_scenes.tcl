# SLACK BY SCENE
# Worst setup and hold slack and the setup TNS of each scene, one line
# each, then the worst paths. A session of one mode at one corner has a
# single scene, and its reports name none.
proc checks_text {args} {
  set file [file join $::env(BUILD_DIR) reports checks_text.[pid]]
  report_checks {*}$args > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  file delete $file
  return $text
}

proc scene_slacks {scope delay} {
  set text [checks_text -path_delay $delay {*}$scope -format end -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set worst ""
  set total 0.0
  foreach {line slack} [regexp -all -inline -line {(-?[0-9.]+) \(VIOLATED\)$} $text] {
    set worst [expr {$worst == "" ? $slack : min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  if {$worst == ""} {
    set text [checks_text -path_delay $delay {*}$scope -format end -group_path_count 1]
    foreach {line slack} [regexp -all -inline -line {(-?[0-9.]+) \(MET\)$} $text] {
      set worst [expr {$worst == "" ? $slack : min($worst, $slack)}]
    }
  }
  return [list $worst $total]
}

proc slack_line {label scope} {
  lassign [scene_slacks $scope max] setup tns
  lassign [scene_slacks $scope min] hold hold_tns
  return [format "%-9s setup %7.1f  tns %9.1f  hold %7.1f  hold tns %9.1f" $label $setup $tns $hold $hold_tns]
}

proc report_paths {prefix scope} {
  report_checks -path_delay max {*}$scope -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${prefix}_setup.txt
  report_checks -path_delay min {*}$scope -group_path_count 10 -digits 1 > ${prefix}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
}

# Every scene of a session with several
proc report_scenes {stage scenes} {
  set reports $::env(BUILD_DIR)/reports
  set summary [open $reports/${stage}_slack.txt w]
  foreach scene $scenes {
    set line [slack_line $scene [list -scenes $scene]]
    puts $summary $line
    puts "$stage: $line"
  }
  close $summary
  report_paths $reports/$stage [list -scenes $scenes]
}

# The one scene of a session, under its mode and corner
proc report_session {stage label} {
  set reports $::env(BUILD_DIR)/reports
  set line [slack_line $label {}]
  set summary [open $reports/${stage}_${label}_slack.txt w]
  puts $summary $line
  close $summary
  puts "$stage: $line"
  report_paths $reports/${stage}_$label {}
}
