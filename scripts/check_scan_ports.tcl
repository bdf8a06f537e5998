# Sign-off's shift mode holds scan_en and test_mode by case analysis, so no path from them is timed there. This check
# times the final block with the shift constraints and both ports free, at the shift budget of every input (4000 ps
# latest and 0 earliest from the mean arrival of clk, 10 ns period), one corner a session as sign-off does. Every
# endpoint that either port reaches must be timed from it, with no negative setup or hold slack.
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/isu"}]
set checked_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build/final.spef"}]
set corner $::env(CORNER)
set failed 0

proc result {name passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $text"
  if {!$passed} {
    set ::failed 1
  }
}

foreach path [list $checked_db $spef] {
  if {![file exists $path]} {
    result "scan ports at $corner" 0 "$path is missing"
    exit 1
  }
}

# SESSION
# flow/setup.tcl loads the one corner, the database and the SDC named here
set input_db $checked_db
set ::clock_tree_built 1
set ::env(SDC_FILE) constraints/shift.sdc
source flow/setup.tcl
read_spef -corner $corner $spef
unset_case_analysis [get_ports {scan_en test_mode}]
# A case input adds constraints on top of the shift constraints, for the check's failing case
if {[info exists ::env(EXTRA_SDC)]} {
  source $::env(EXTRA_SDC)
}

# PATHS FROM EACH PORT
foreach port {scan_en test_mode} {
  set reached [get_fanout -from [get_ports $port] -endpoints_only]
  set endpoints [llength $reached]
  if {$endpoints == 0} {
    result "$port at $corner" 0 "the port reaches no endpoint"
    continue
  }
  foreach {check kind} {max setup min hold} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $check -group_path_count [expr {$endpoints + 10}] \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set timed [dict create]
    set worst ""
    set worst_end ""
    foreach path_end $ends {
      dict set timed [get_full_name [$path_end pin]] 1
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end [get_full_name [$path_end pin]]
      }
    }
    set untimed 0
    foreach pin $reached {
      if {![dict exists $timed [get_full_name $pin]]} {
        incr untimed
      }
    }
    if {$worst eq ""} {
      result "$port $kind at $corner" 0 "no timed path among $endpoints endpoints"
      continue
    }
    result "$port $kind at $corner" [expr {$untimed == 0 && $worst >= 0}] \
      [format "worst slack %.1f ps at %s; %d endpoints timed, %d reached but untimed" $worst $worst_end \
         [dict size $timed] $untimed]
  }
}
exit $failed
