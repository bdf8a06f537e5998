set input_db $::env(BUILD_DIR)/2_place.odb
source flow/setup.tcl

set block [ord::get_db_block]

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the SRAMs a macro tree of their own and clock them far from their flops. Their clock
# pins are taken off before the tree is built and hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram_256x64 fakeram7_64x256}} {
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# CLOCK GATES HELD IN PLACE
# The tree builder clones a clock gate whose registers lie far apart, and a clone of the register clock gate would
# carry no generated clock. Fixed gates are never cloned.
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}

# CLOCK GATE SIZE
# Synthesis leaves the smallest gate, whose output slew reached 350 ps at SS when it drove the root of its subtree
# and made the gated registers arrive up to 150 ps after the others.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst $clock_gates {
  $inst swapMaster $gate_master
}
detailed_placement
foreach inst $clock_gates {
  $inst setPlacementStatus FIRM
}

# CLOCK TREE
# Six registers in seven sit behind a clock gate. Without insertion delay the tree builder hung every gate on the
# tree like a register, and the gated registers arrived 100 to 370 ps after the ungated ones.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -apply_ndr none -repair_clock_nets
foreach inst $clock_gates {
  $inst setPlacementStatus PLACED
}

# SRAM CLOCK PINS ON THE TREE
# Each SRAM is clocked from the tree net, within 40 um, whose arrival lies closest to 20 ps ahead of the mean arrival
# at the registers. That covers part of its 50 ps hold need and gives its read path the same time back. Only
# nets that reach the SRAM's own clock net through buffers alone qualify, never one behind a clock gate.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_sum 0.0
set register_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || $inst in $clock_gates || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set register_sum [expr {$register_sum + [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]}]
  incr register_count
}
set target [expr {$register_sum / $register_count - 20.0}]
utl::info FLW 31 [format "Mean arrival at %d registers %.1f ps" $register_count [expr {$register_sum / $register_count}]]

set dbu [$block getDbUnitsPerMicron]
set taps {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set root [[$inst findITerm A] getNet]
  set driver [$root getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set root [[[$driver getInst] findITerm A] getNet]
    set driver [$root getFirstOutput]
  }
  if {[lsearch -exact -index 1 $sram_clocks $root] < 0} {
    continue
  }
  set arrival [get_property [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"] arrival_max_rise]
  lappend taps [list [$output getNet] $root $arrival {*}[lrange [$output getAvgXY] 1 2]]
}
foreach sram_clock $sram_clocks {
  lassign $sram_clock pin original
  lassign [lrange [$pin getAvgXY] 1 2] x y
  set best ""
  set best_cost 1e18
  foreach tap $taps {
    lassign $tap net root arrival tap_x tap_y
    if {$root ne $original} {
      continue
    }
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set cost [expr {$distance > 40.0 ? 1e9 + $distance : abs($arrival - $target)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  $pin connect $best
}
estimate_parasitics -placement
repair_clock_nets

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival, which only exists now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_db $build/3_1_tree.odb
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 3_cts
report_clock_skew >> $reports/3_cts.rpt
write_db $build/3_cts.odb
