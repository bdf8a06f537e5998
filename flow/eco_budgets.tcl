# HOLD ECO ON THE PORT BUDGETS OF THE EXTRACTED BLOCK
# flow/setup.tcl reads the SDC before any parasitics, so at_mean_arrival in the SDC picks its reference register
# from clock arrivals without wire delays, and the port budgets of every stage count from there. Sign-off counts them
# from the mean on the extracted block. On r49 the reference arrival at FF was 314.5 ps in the flow and 304.4 ps in
# sign-off, and sign-off read hold at FF -0.4 ps from ntf_ready to u_regs.increment[3][0] where the flow's ECO rounds
# had read +9.7 ps. This stage reads the SDC again once the parasitics are in, at FF alone, and swaps the data cells
# of the paths left within the margin one flavour slower, as flow/eco.tcl does first: a swap changes no wire
# (flow/flavours.tcl), so the block needs no new route or extraction. A swap that leaves a setup path through the
# cell within 20 ps is undone, with late data delays scaled to SS as in flow/eco.tcl. The swaps are listed in
# 6_2_budgets.slower.txt.
set input_db $::env(BUILD_DIR)/6_1_vt.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/report_corner.tcl
source flow/flavours.tcl
if {$corners ne "ff"} {
  utl::error FLW 90 "The port budget stage needs FF alone; this session has $corners."
}
set block [ord::get_db_block]
read_spef -corner ff $build/6_1_vt.spef
# The port budgets counted from the mean clock arrival on the extracted parasitics, as sign-off counts them
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage 6_2_budgets_before
set hold_margin 2.0
proc hold_wns {} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]
}
set hold_before [hold_wns]

# As flow/eco.tcl at FF: late data delays scaled by the ratio of SS to FF delays, so that setup is judged as at SS
set_timing_derate -late -data -cell_delay 2.0
set_timing_derate -late -data -cell_delay [expr {2.0 * 1.10 / 1.05}] [get_lib_cells */fakeram*]
set setup_margin 20.0
# The worst setup slack at a cell's outputs, in ps, from its timer instance
proc output_setup_slack {sta_inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $sta_inst] {
    if {[get_property $pin direction] eq "output"} {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
set slower_from [dict create]
set barred [dict create]
for {set step 1} {$step <= 4} {incr step} {
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin]
  set chosen {}
  set timer_insts [dict create]
  foreach path_end $ends {
    foreach pair [path_cell_pairs $path_end] {
      lassign $pair inst sta_inst
      set master [$inst getMaster]
      if {[string match HB* [$master getName]] || [$master isSequential] || [slower_master $master] eq "NULL" ||
          [dict exists $barred [$inst getName]] || [dict exists $timer_insts $inst]} {
        continue
      }
      lappend chosen $inst
      dict set timer_insts $inst $sta_inst
    }
  }
  if {[llength $chosen] == 0} {
    break
  }
  set step_from [dict create]
  foreach inst $chosen {
    set name [$inst getName]
    dict set step_from $name [[$inst getMaster] getName]
    if {![dict exists $slower_from $name]} {
      dict set slower_from $name [[$inst getMaster] getName]
    }
    $inst swapMaster [slower_master [$inst getMaster]]
  }
  set undone 0
  foreach inst $chosen {
    set name [$inst getName]
    if {[output_setup_slack [dict get $timer_insts $inst]] < $setup_margin} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $step_from $name]]
      dict set barred $name 1
      if {[dict get $slower_from $name] eq [dict get $step_from $name]} {
        dict unset slower_from $name
      }
      incr undone
    }
  }
  utl::info FLW 91 "Step $step: [llength $ends] endpoints within $hold_margin ps of hold at FF, [llength $chosen] cells\
    swapped slower, $undone undone for setup; hold at FF [hold_wns] ps"
}
set_timing_derate -late -data -cell_delay 1.05
set_timing_derate -late -data -cell_delay 1.10 [get_lib_cells */fakeram*]
set handle [open $build/6_2_budgets.slower.txt w]
puts $handle "# Cells swapped to a slower flavour by flow/eco_budgets.tcl: instance, old master, new master"
dict for {name old_master} $slower_from {
  puts $handle "$name $old_master [[[$block findInst $name] getMaster] getName]"
}
close $handle
set left [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
utl::info FLW 92 "[dict size $slower_from] cells swapped slower; hold at FF $hold_before ps before, [hold_wns] ps after;\
  $left endpoints below 0"
report_stage 6_2_budgets [list "[dict size $slower_from] cells swapped slower" "$left endpoints below 0 ps of hold"]
write_db $build/6_2_budgets.odb
# The swaps change no wire, so the parasitics of the threshold voltage ECO stand
file copy -force $build/6_1_vt.spef $build/6_2_budgets.spef
