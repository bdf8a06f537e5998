# STAGE REPORT WITH ONE CORNER
# flow/setup.tcl's report_stage reads both corners. A stage that loads one corner alone sources this file after it, to
# report setup at SS or hold at FF, whichever of the two is loaded.
proc report_stage {stage {notes {}}} {
  utl::teeFileBegin $::reports/$stage.rpt
  foreach {corner check name} {ss max setup ff min hold} {
    if {$corner ni $::corners} {
      continue
    }
    set scene [sta::find_scene $corner]
    utl::report [format "%-28s %10.1f" "$name WNS at $corner, ps" [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]]
    utl::report [format "%-28s %10.1f" "$name TNS at $corner, ps" \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]]
  }
  foreach note $notes {
    utl::report $note
  }
  report_design_area
  if {"ss" in $::corners} {
    report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew cap fanout}
  }
  if {"ff" in $::corners} {
    report_checks -path_delay min -scenes ff -format full_clock_expanded
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::teeFileEnd
}
