# THRESHOLD VOLTAGE ECO ON THE ROUTED DATABASE
# The last setup misses are closed by swapping cells on the failing paths to a faster threshold voltage flavour
# (RVT to LVT, LVT to SLVT). The three flavours of a cell have the same outline, pins and obstructions in the
# platform's LEFs, and differ only in their implant layers, so a swap changes no wire: the routed database, its
# parasitics and its router results stay valid, and only the GDS is streamed again. It runs after the hold ECO
# (flow/eco.tcl, VT_FROM=6_eco), whose new wires it then judges, and it checks that it undoes none of that ECO's work.
#
# One round of the ECO is two sessions, ECO_PHASE, each with one corner as sign-off times them (with SS and FF in one
# session the SRAM write paths read up to 10 ps worse at SS than with SS alone, on r20):
#   setup  SS alone. Each path within the margin of setup gets its data cells swapped one flavour faster, step by
#          step, until none is left. Hold buffers (HB*) are never swapped: they are there for hold. Flops are swapped
#          only once the other cells of the remaining paths are all SLVT. A cell that an earlier round's hold phase
#          reverted is not swapped again.
#   hold   FF alone. A faster cell also shortens the short paths through it: each swapped cell on a path within the
#          margin of hold goes back to its old flavour, step by step. The swaps kept are written with their masters,
#          and the block is extracted afresh for the next round and for sign-off.
# flow/eco_rounds.sh runs the rounds (VT_ROUND); each phase ends with its stage report and a status file.
set phase $::env(ECO_PHASE)
set from $::env(VT_FROM)
set round $::env(VT_ROUND)
set round_name 6_1_vt_r$round
set input_db $::env(BUILD_DIR)/[expr {$phase eq "setup" ? $from : "${round_name}_setup"}].odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/report_corner.tcl
source flow/flavours.tcl
set spef $build/$from.spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
set block [ord::get_db_block]
set db [ord::get_db]
set swap_file $build/${round_name}_swaps.txt

# Setup is met with this margin at SS, in ps; sign-off's extraction read within 0.1 ps of the flow's on r20
set setup_margin 5.0
# A path misses hold below this, in ps
set hold_margin 1.0

proc worst_slack {corner check} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $check]]]
}

if {$phase eq "setup"} {
  if {$corners ne "ss"} {
    utl::error FLW 80 "The setup phase needs SS alone; this session has $corners."
  }
  report_stage ${round_name}_before
  set setup_before [worst_slack ss max]
  # Cells reverted for hold in earlier rounds
  set barred [dict create]
  for {set earlier 1} {$earlier < $round} {incr earlier} {
    set file [open $build/6_1_vt_r${earlier}_reverted.txt r]
    while {[gets $file line] >= 0} {
      if {![string match #* $line]} {
        dict set barred [lindex [regexp -all -inline {\S+} $line] 0] 1
      }
    }
    close $file
  }
  set swaps [dict create]
  set allow_flops 0
  for {set step 1} {$step <= 8} {incr step} {
    set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $setup_margin]
    if {[llength $ends] == 0} {
      break
    }
    # Paths found by the timer are invalid once a cell changes, so every path is read before any swap
    set candidates {}
    foreach path_end $ends {
      foreach inst [path_cells $path_end] {
        if {[lsearch -exact $candidates $inst] < 0} {
          lappend candidates $inst
        }
      }
    }
    set chosen {}
    foreach inst $candidates {
      set master [$inst getMaster]
      if {[string match HB* [$master getName]] || [$master isSequential] && !$allow_flops ||
          [faster_master $master] eq "NULL" || [dict exists $barred [$inst getName]]} {
        continue
      }
      lappend chosen $inst
    }
    foreach inst $chosen {
      set master [$inst getMaster]
      if {![dict exists $swaps [$inst getName]]} {
        dict set swaps [$inst getName] from [$master getName]
      }
      $inst swapMaster [faster_master $master]
    }
    set count [llength $chosen]
    utl::info FLW 81 [format "Round %d step %d: %d paths within %.1f ps of setup at SS, %d cells swapped faster%s" \
      $round $step [llength $ends] $setup_margin $count [expr {$allow_flops ? ", flops too" : ""}]]
    if {$count == 0 && $allow_flops} {
      break
    }
    if {$count == 0} {
      set allow_flops 1
    }
  }
  set file [open $swap_file w]
  puts $file "# Cells swapped to a faster flavour by flow/eco_vt.tcl (setup phase): instance, old master, new master"
  dict for {name info} $swaps {
    puts $file "$name [dict get $info from] [[[$block findInst $name] getMaster] getName]"
  }
  close $file
  utl::info FLW 82 "[dict size $swaps] cells swapped faster, listed in $swap_file"
  report_stage ${round_name}_setup
  write_db $build/${round_name}_setup.odb
  set handle [open $build/${round_name}_setup.status w]
  puts $handle "setup_before $setup_before"
  puts $handle "setup_after [worst_slack ss max]"
  puts $handle "swapped [dict size $swaps]"
  close $handle
} else {
  if {$corners ne "ff"} {
    utl::error FLW 83 "The hold phase needs FF alone; this session has $corners."
  }
  set swapped [dict create]
  set file [open $swap_file r]
  while {[gets $file line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    # Fields are split at blanks, not read as a Tcl list, which would drop the backslashes of escaped names such
    # as a flop's u_bank1.c_tag\[15\]$_DFF_P_ and leave findInst without the instance
    lassign [regexp -all -inline {\S+} $line] name old_master new_master
    dict set swapped $name $old_master
  }
  close $file
  set reverted 0
  set reverted_file [open $build/${round_name}_reverted.txt w]
  puts $reverted_file "# Cells reverted for hold in round $round of flow/eco_vt.tcl: instance, master restored"
  for {set step 1} {$step <= 10} {incr step} {
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $hold_margin]
    set reverts {}
    foreach path_end $ends {
      foreach inst [path_cells $path_end] {
        if {[dict exists $swapped [$inst getName]] && [lsearch -exact $reverts $inst] < 0} {
          lappend reverts $inst
        }
      }
    }
    foreach inst $reverts {
      $inst swapMaster [$db findMaster [dict get $swapped [$inst getName]]]
      puts $reverted_file "[$inst getName] [dict get $swapped [$inst getName]]"
      dict unset swapped [$inst getName]
    }
    set count [llength $reverts]
    utl::info FLW 84 "Round $round step $step: [llength $ends] paths within $hold_margin ps of hold at FF, $count swaps\
      reverted"
    incr reverted $count
    if {$count == 0} {
      break
    }
  }
  close $reverted_file
  set file [open $build/${round_name}_kept.txt w]
  puts $file "# Cells swapped to a faster flavour in round $round of flow/eco_vt.tcl and kept after the hold phase:"
  puts $file "# instance, old master, new master"
  dict for {name old_master} $swapped {
    puts $file "$name $old_master [[[$block findInst $name] getMaster] getName]"
  }
  close $file
  utl::info FLW 85 "$reverted swaps reverted for hold, [dict size $swapped] kept, listed in $build/${round_name}_kept.txt"
  # The database is written before extraction, which drops the router's minimum-area patches from the wires. The
  # swaps change no wire, so the extraction only confirms the parasitics of the round before, on the cells now placed.
  write_db $build/$round_name.odb
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$round_name.spef
  read_spef -corner ff $build/$round_name.spef
  report_stage $round_name
  set handle [open $build/$round_name.status w]
  puts $handle "reverted $reverted"
  puts $handle "kept [dict size $swapped]"
  puts $handle "hold_after [worst_slack ff min]"
  close $handle
}
