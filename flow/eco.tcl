# HOLD ECO ON THE ROUTED DATABASE
# One round of the hold ECO; flow/eco_rounds.sh runs the rounds. The round reads the routed database with the
# parasitics extracted from it, repairs hold with one corner alone (FF, then SS), places only the new cells and routes again only
# the nets whose pins changed. Sign-off times one corner at a time; with both corners loaded the timer gives the
# register clock clk_reg the SS delays of the tree above its clock gate at FF as well (see flow/cts_repair.tcl). Setup
# is not repaired here: on a routed database the resizer judges the nets it touches by its own wire estimates, which
# read setup at SS 14 to 63 ps worse than the extracted parasitics on a test block, so that its changes could not be
# trusted.
set input_db $::env(BUILD_DIR)/$::env(ECO_FROM).odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/report_corner.tcl
source flow/flavours.tcl

# Rounds at FF come first; rounds at SS then take the SRAM read paths, whose typical views miss hold at SS alone
if {$corners ni {ff ss}} {
  utl::error FLW 50 "Hold is repaired with one corner alone, FF or SS; this session has $corners."
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef -corner $corners $build/$::env(ECO_FROM).spef
report_stage $::env(ECO_TO)_before
# Hold margin of the repair, in ps: the round mends the few misses left after routing, not the 15 ps margin of the
# stages on global routes, which would touch every endpoint within it
set hold_margin 5
proc hold_wns {} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $::corners] min]]]
}
set hold_before [hold_wns]

# STATE BEFORE THE EDITS
# Each net's pins and each cell's master and place, so that the edits can be found afterwards
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

# EDITS
# The incremental route takes the layers and adjustments of flow/groute.tcl. Left at the defaults, it put guides on M1,
# where detailed routing then found 6,380 pins that its guides did not reach and stopped (runs/r16).
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.0
remove_fillers
global_route -start_incremental
# The resizer reads the global router's routes without loading them. Starting the incremental route on a loaded
# database leaves them partial, and the resizer stops with RSZ-0074, so the stored guides are loaded here.
if {![grt::have_routes]} {
  utl::error FLW 52 "$::env(ECO_FROM).odb has no global route guides to start the incremental route from."
}

# SLEW AT SS
# The slew repairs on global routes keep 35% under the limit, but routing can still take a net over it: sign-off read
# u_stash.staging_line[120]/D at 326.7 ps against 320 at SS on r42c. The rounds at SS repair slew and capacitance on
# the extracted parasitics first, 5% under the limits.
if {$corners eq "ss"} {
  repair_design -slew_margin 5 -cap_margin 5
}

# HOLD REPAIR
# As in flow/cts_repair.tcl: at FF late data delays are scaled by the ratio of SS to FF delays, so that no delay cell
# makes a path miss setup as judged at SS, while hold keeps the SDC's derates
if {$corners eq "ff"} {
  set ss_ratio 2.0
  set_timing_derate -late -data -cell_delay $ss_ratio
  set_timing_derate -late -data -cell_delay [expr {$ss_ratio * 1.10 / 1.05}] [get_lib_cells */fakeram*]
  # As flow/setup.tcl's repair_hold, with the round's margin
  set_timing_derate -late -data -cell_delay 2.3 [get_lib_cells */HB*]
}

# SLOWER FLAVOURS FIRST
# A data cell on a path within the hold margin is swapped one flavour slower (SLVT to LVT, LVT to RVT), step by step.
# A swap changes no wire (flow/flavours.tcl), so the cells that it mends need no hold buffer, no placement and no new
# route: on r49 the round's 21 hold buffers took 2,629 nets to route again, and that route stopped twice at pins
# without an access point (DRT-1231). A swap that leaves a setup path through the cell within 20 ps of setup, as this
# session judges it (at FF with the late derates above, at SS directly), is undone and not tried again. Hold buffers
# and flops are not swapped. What the swaps leave goes to the hold repair below.
set slower_setup_margin 20.0
set slower_from [dict create]
set slower_barred [dict create]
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
for {set step 1} {$step <= 4} {incr step} {
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin]
  set chosen {}
  set timer_insts [dict create]
  foreach path_end $ends {
    foreach pair [path_cell_pairs $path_end] {
      lassign $pair inst sta_inst
      set master [$inst getMaster]
      if {[string match HB* [$master getName]] || [$master isSequential] || [slower_master $master] eq "NULL" ||
          [dict exists $slower_barred [$inst getName]] || [dict exists $timer_insts $inst]} {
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
    if {[output_setup_slack [dict get $timer_insts $inst]] < $slower_setup_margin} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $step_from $name]]
      dict set slower_barred $name 1
      if {[dict get $slower_from $name] eq [dict get $step_from $name]} {
        dict unset slower_from $name
      }
      incr undone
    }
  }
  utl::info FLW 60 "Slower flavours, step $step: [llength $ends] endpoints within $hold_margin ps of hold,\
    [llength $chosen] cells swapped slower, $undone undone for setup; hold at $corners [hold_wns] ps"
}
set slower_file [open $build/$::env(ECO_TO).slower.txt w]
puts $slower_file "# Cells swapped to a slower flavour for hold by flow/eco.tcl: instance, old master, new master"
dict for {name old_master} $slower_from {
  puts $slower_file "$name $old_master [[[$block findInst $name] getMaster] getName]"
}
close $slower_file
set swapped_slower [dict size $slower_from]
utl::info FLW 61 "$swapped_slower cells swapped slower for hold, listed in $build/$::env(ECO_TO).slower.txt"

# HOLD BUFFERS
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $hold_margin -setup_margin 20
utl::info FLW 70 "[place_new_buffers_at_loads $before] new hold buffers moved onto their loads"
repair_timing -hold -hold_margin $hold_margin -setup_margin 20
utl::info FLW 70 "[place_new_buffers_at_loads $before] new hold buffers moved onto their loads"
set_dont_use [get_lib_cells HB*]
set_timing_derate -late -data -cell_delay 1.05 [get_lib_cells */HB*]
set_timing_derate -late -data -cell_delay 1.05
set_timing_derate -late -data -cell_delay 1.10 [get_lib_cells */fakeram*]

# PLACEMENT OF NEW AND RESIZED CELLS
# Every other cell is locked while the new ones are legalized, so that only these move
set moved {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  # A cell swapped to another flavour keeps its outline and pins, so it is neither placed nor routed again
  if {![dict exists $cells_before $name] ||
      ![same_cell [lindex [dict get $cells_before $name] 0] [[$inst getMaster] getName]]} {
    lappend moved $inst
  } else {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[catch {detailed_placement} message]} {
  # The free sites between locked cells can be too small for the new cells where the rows are full (DPL-0036). The
  # cells within 5 um of a new cell are then released and the legalization is run again.
  utl::warn FLW 53 "Legalization with every other cell locked failed ($message); releasing the cells near the new ones."
  set window [expr {round(5.0 * $dbu)}]
  set sites [dict create]
  foreach inst $moved {
    set box [$inst getBBox]
    dict set sites [expr {[$box xMin] / $window}],[expr {[$box yMin] / $window}] 1
  }
  set released 0
  foreach inst $locked {
    set box [$inst getBBox]
    set x [expr {[$box xMin] / $window}]
    set y [expr {[$box yMin] / $window}]
    foreach {dx dy} {-1 -1 -1 0 -1 1 0 -1 0 0 0 1 1 -1 1 0 1 1} {
      if {[dict exists $sites [expr {$x + $dx}],[expr {$y + $dy}]]} {
        $inst setPlacementStatus PLACED
        incr released
        break
      }
    }
  }
  utl::info FLW 54 "$released cells released for legalization"
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Released cells that legalization shifted count as changed, so that their nets are routed again
foreach inst $locked {
  if {[lrange [dict get $cells_before [$inst getName]] 1 2] ne [$inst getLocation]} {
    lappend moved $inst
  }
}

# NETS TO ROUTE AGAIN
# A net is routed again when its pins changed, when it is new, or when it reaches a cell that moved or changed master
set reroute [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set reroute $name $net
  }
}
set changed_cells 0
foreach inst $moved {
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}
# The nets of the cells beside a new or moved cell are routed again too. On r18 the round's detailed route stopped
# after eight minutes with DRT-1231 at u_bank1.t_tag[18]$_DFF_P_/SE, a pin of an unchanged cell next to new ones,
# whose kept wire left it no access point.
set bin [expr {round(5.0 * $dbu)}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![[$inst getMaster] isFiller]} {
    set box [$inst getBBox]
    dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
  }
}
set reach [expr {round(1.0 * $dbu)}]
set neighbours 0
foreach inst $moved {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins $bx,$by]} {
        continue
      }
      foreach other [dict get $bins $bx,$by] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $reroute [$net getName]]} {
            dict set reroute [$net getName] $net
            incr neighbours
          }
        }
      }
    }
  }
}
utl::info FLW 55 "$neighbours nets of neighbouring cells added"
# Pins that an earlier attempt of this round found without an access point (DRT-1231), and their nets, routed again too
set access_pins $build/$::env(ECO_TO).access_pins
if {[file exists $access_pins]} {
  set handle [open $access_pins]
  foreach pin [split [string trim [read $handle]] "\n"] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 57 "$pin, found without an access point by an earlier attempt, is no connected pin here."
    }
    dict set reroute [[$iterm getNet] getName] [$iterm getNet]
  }
  close $handle
}
set destroyed 0
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 51 "$changed_cells new or changed cells, [dict size $reroute] nets to route again ($destroyed wires removed)"

# ROUTING
# The kept wires must hold the router's minimum-area patches, so every stage writes its database before extraction,
# which drops them. On r16, whose route stage wrote it after, this route reached 1.8 million markers in its first
# pass; on r21 and r22 it ended at 0 violations after 4 passes.
global_route -end_incremental -allow_congestion
# A pin can still be left without an access point (DRT-1231) by a kept wire. On r42c the route then stopped, and a
# retry in the same session routed the whole block again (63,414 violations after its first pass, an hour). The pin is
# written down instead and the session fails; flow/eco_rounds.sh runs the round again in a new session, which
# repeats the same edits and removes that net's wire as well.
if {[dict size $reroute] > 0} {
  set messages $reports/$::env(ECO_TO)_route.log
  utl::teeFileBegin $messages
  set failed [catch {detailed_route -output_drc $reports/$::env(ECO_TO)_drc.rpt -verbose 1} message]
  utl::teeFileEnd
  if {$failed} {
    set handle [open $messages]
    set text [read $handle]
    close $handle
    if {[regexp {Pin (\S+) does not have access point} $text -> pin]} {
      set handle [open $access_pins a]
      puts $handle $pin
      close $handle
      utl::error FLW 58 "No access point at $pin; the round must run again with its net routed again."
    }
    utl::error FLW 56 "Detailed route of the ECO failed: $message"
  }
}
check_antennas -report_file $reports/$::env(ECO_TO)_antennas.rpt

# FILL
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# The database is written before extraction, which drops the router's minimum-area patches from the wires
write_db $build/$::env(ECO_TO).odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(ECO_TO).spef
read_spef -corner $corners $build/$::env(ECO_TO).spef
report_stage $::env(ECO_TO) [list "$swapped_slower cells swapped slower" "$changed_cells new or changed cells" \
  "[dict size $reroute] nets routed again"]

# ROUND STATUS
# Endpoints still within the hold margin on the parasitics just extracted decide whether flow/eco_rounds.sh runs
# another round
set left [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $hold_margin]]
set handle [open $build/$::env(ECO_TO).status w]
puts $handle "hold_before $hold_before"
puts $handle "hold_after [hold_wns]"
puts $handle "swapped_slower $swapped_slower"
puts $handle "changed_cells $changed_cells"
puts $handle "nets_routed [dict size $reroute]"
puts $handle "endpoints_left $left"
close $handle
utl::info FLW 59 "Round $::env(ECO_TO): hold at $corners $hold_before ps before, [hold_wns] ps after; $left endpoints within\
  $hold_margin ps after extraction"
