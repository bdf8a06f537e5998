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

# TREE BUFFERS ONTO THEIR LOADS
# The tree builder left some buffers of three or more loads far from all of them, beside a dummy load of its own
# (clkload*). On r36 the fill buffer's clock had clkbuf_3_0_0__096727_ 40 um east of the nearest of its ten leaf
# buffers; the global route gave that net 348 um of wire (52 fF), and its leaves read 440 to 460 ps of slew against
# the 320 ps limit at sign-off, with 92 ps of clock slew at TT and the port skew missed behind them. The tree stage's
# estimate, with clock wires taken as M5, showed none of it. Each such buffer, with its dummy loads, moves onto the
# centre of its other loads, so that the long wire runs ahead of it and carries one input. On r36's tree database that
# moved 55 buffers, and after a global route no clock pin stood over the slew limit (before: 15, up to 461 ps).
set dbu [$block getDbUnitsPerMicron]
set moved_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
      continue
    }
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 3} {
    continue
  }
  lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y
  set nearest 1e12
  foreach x $xs y $ys {
    set nearest [expr {min($nearest, abs($driver_x - $x) + abs($driver_y - $y))}]
  }
  if {$nearest <= 25 * $dbu} {
    continue
  }
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  foreach inst [list [$driver getInst] {*}$dummies] {
    set master [$inst getMaster]
    $inst setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
  }
  incr moved_buffers
}
utl::info FLW 44 "$moved_buffers tree buffers moved onto their loads"
detailed_placement

# REGISTERS ON BRANCH NETS
# The tree builder left a few registers on a net that also feeds the next level's buffers. On r16 such a net ran
# 60 um across the stash buffer (34 fF of wire), and u_stash.data[382] and two others saw 178.8 ps of clock slew at TT
# against the 60 ps allowed. Each such register moves to the nearest leaf net below that branch net, where its
# neighbours are clocked.
set dbu [$block getDbUnitsPerMicron]
set moved_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend leaves [list [$output getNet] {*}[lrange [$output getAvgXY] 1 2]]
      }
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $leaves] == 0 || [llength $registers] == 0} {
    continue
  }
  foreach iterm $registers {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set best_leaf ""
    set best_distance 1e18
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best_leaf $leaf_net
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best_leaf
    incr moved_registers
    utl::info FLW 39 [format "%s moved from branch net %s to %s, %.1f um away" [[$iterm getInst] getName] \
      [$net getName] [$best_leaf getName] [expr {$best_distance / double($dbu)}]]
  }
}
utl::info FLW 39 "$moved_registers registers moved from branch nets to leaf nets"

# REGISTERS FAR FROM THEIR LEAF
# The tree builder's clusters can hold a register far from the rest: on r20 u_stash.data[1563] sat 65 um west of its
# leaf buffer, which drove two registers 32 um east of it, and saw 61.3 ps of clock slew at TT against the 60 ps
# allowed. A register more than 40 um from its leaf buffer moves to the nearest leaf net of the same clock gate or
# port, if that leaf's buffer is at most half as far; the leaves of one gate are balanced with each other.
proc clock_net_root {net} {
  # The net at the clock gate's output or the port, above the buffers of the tree
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set above [[[$driver getInst] findITerm A] getNet]
    if {$above eq "NULL"} {
      return $net
    }
    set net $above
  }
}
set leaves_of_root [dict create]
set far_registers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y
  set has_registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      set has_registers 1
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > 40 * $dbu} {
        lappend far_registers [list $iterm $net $distance]
      }
    }
  }
  if {$has_registers} {
    dict lappend leaves_of_root [[clock_net_root $net] getName] [list $net $driver_x $driver_y]
  }
}
set moved_registers 0
foreach far $far_registers {
  lassign $far iterm net distance
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set best_leaf ""
  set best_distance $distance
  foreach leaf [dict get $leaves_of_root [[clock_net_root $net] getName]] {
    lassign $leaf leaf_net leaf_x leaf_y
    set leaf_distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$leaf_distance < $best_distance} {
      set best_leaf $leaf_net
      set best_distance $leaf_distance
    }
  }
  if {$best_leaf eq "" || $best_distance > $distance / 2} {
    continue
  }
  $iterm disconnect
  $iterm connect $best_leaf
  incr moved_registers
  utl::info FLW 40 [format "%s moved from leaf net %s, %.1f um away, to %s, %.1f um away" [[$iterm getInst] getName] \
    [$net getName] [expr {$distance / double($dbu)}] [$best_leaf getName] [expr {$best_distance / double($dbu)}]]
}
utl::info FLW 40 "$moved_registers registers moved to a nearer leaf net of their clock gate"

# WIDE LEAVES SPLIT
# On r42 the leaf clknet_2_0__leaf__096936_ had its BUFx12 at the east end of 16 registers spread over 67 um, and the
# farthest of them saw 205.5 ps of clock slew at TT on the routed block against the 60 ps allowed (129 clock pins were
# over). On r43's tree, 103 leaves had a register more than 30 um from their buffer, up to 133 um. The registers of a
# leaf are split in halves along the longer side of their box until each group lies within 30 um of its centre, and each
# group gets a buffer of the leaf's own kind at that centre, fed from the leaf buffer's input net.
proc leaf_groups {pins limit} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [lrange [$pin getAvgXY] 1 2] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  if {[llength $pins] < 2 || (($x1 - $x0) + ($y1 - $y0)) / 2 <= $limit} {
    return [list [list $pins [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
  }
  set index [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -integer -index $index [lmap pin $pins x $xs y $ys {list $pin $x $y}]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lmap item [lrange $sorted 0 $half-1] {lindex $item 0}] $limit] \
                 [leaf_groups [lmap item [lrange $sorted $half end] {lindex $item 0}] $limit]]
}
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    } elseif {![string match clkload* [[$iterm getInst] getName]]} {
      incr others
    }
  }
  if {[llength $registers] >= 2 && $others == 0} {
    lappend leaf_nets [list $net $driver $registers]
  }
}
set split_leaves 0
set split_buffers 0
foreach leaf $leaf_nets {
  lassign $leaf net driver registers
  set groups [leaf_groups $registers [expr {30 * $dbu}]]
  set inst [$driver getInst]
  set master [$inst getMaster]
  lassign [lindex $groups 0] pins centre_x centre_y
  $inst setLocation [expr {round($centre_x - [$master getWidth] / 2)}] [expr {round($centre_y - [$master getHeight] / 2)}]
  if {[llength $groups] == 1} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  foreach group [lrange $groups 1 end] {
    lassign $group pins centre_x centre_y
    set buffer [odb::dbInst_create $block $master clkbuf_split_$split_buffers]
    set group_net [odb::dbNet_create $block clknet_split_$split_buffers]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $group_net
    foreach pin $pins {
      $pin disconnect
      $pin connect $group_net
    }
    $buffer setLocation [expr {round($centre_x - [$master getWidth] / 2)}] [expr {round($centre_y - [$master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    incr split_buffers
  }
  incr split_leaves
  utl::info FLW 45 [format "%s split into %d leaves" [$net getName] [llength $groups]]
}
global_connect
utl::info FLW 45 "$split_leaves leaves split, $split_buffers buffers added; every leaf buffer at the centre of its registers"
detailed_placement

# UNGATED REGISTERS AGAINST THE MEAN
# The tree builder puts a chain of delay buffers ahead of the subtree of the registers with no clock gate, to match
# them with the gated subtrees. On r16 that subtree (1,791 registers) arrived 69 ps after the mean of all registers at
# SS on placement parasitics and 45 ps after it once extracted, since extraction added 14 ps to it and 30 to 87 ps to
# the large gated subtrees (558 registers each). Port registers and the reset synchronizers lie in it: they stood up
# to 90 ps from the mean against the 62.5 ps allowed, the reset synchronizer missed removal in shift by 86 ps, and the
# worst setup path (-52 ps, snoop head to DAT out) launched from it 142 ps after its capture. Buffers of that chain are
# bypassed, one at a time, until the subtree arrives no later than the mean on placement parasitics. The target was
# 20 ps after the mean while r16's extraction put the subtree 10 ps ahead of it; on r20 the subtree stood 16.8 ps after
# the mean on placement parasitics and 30.8 ps after it extracted at SS (5.0 to 67.7 ps), and its port register
# u_bank0.plru_q[7] missed the 62.5 ps port skew limit by 0.7 ps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc clock_root {inst} {
  # The clock gate or port that a register's clock comes from, through buffers, and the delay buffers on the way
  set net [[$inst findITerm CLK] getNet]
  set chain {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list port $chain]
    }
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} {
      return [list [$driver_inst getName] $chain]
    }
    if {[string match delaybuf* [$driver_inst getName]] && [llength [$net getITerms]] == 2} {
      lappend chain $driver_inst
    }
    set net [[$driver_inst findITerm A] getNet]
  }
  return [list port $chain]
}
proc ungated_offset {registers} {
  set all_sum 0.0
  set ungated_sum 0.0
  set ungated_count 0
  foreach inst $registers {
    set arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
    set all_sum [expr {$all_sum + $arrival}]
    if {[lindex [clock_root $inst] 0] eq "port"} {
      set ungated_sum [expr {$ungated_sum + $arrival}]
      incr ungated_count
    }
  }
  return [expr {$ungated_sum / $ungated_count - $all_sum / [llength $registers]}]
}
set registers {}
set chain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] ||
      [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  lappend registers $inst
  lassign [clock_root $inst] root inst_chain
  if {$root eq "port" && [llength $inst_chain] > [llength $chain]} {
    set chain $inst_chain
  }
}
set offset [ungated_offset $registers]
utl::info FLW 37 [format "Ungated registers %.1f ps from the mean, %d delay buffers ahead of them" $offset [llength $chain]]
while {$offset > 0.0 && [llength $chain] > 0} {
  set chain_buffer [lindex $chain end]
  set chain [lrange $chain 0 end-1]
  set input_net [[$chain_buffer findITerm A] getNet]
  set output_net [[$chain_buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $chain_buffer} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $chain_buffer
  odb::dbNet_destroy $output_net
  estimate_parasitics -placement
  set offset [ungated_offset $registers]
  utl::info FLW 38 [format "Delay buffer bypassed: ungated registers %.1f ps from the mean" $offset]
}

# LATE GATED SUBTREES
# The tree builder balances each clock gate's input pin and then hangs the gate's own subtree below it, and on some
# placements the gated registers then arrive well after the rest. On r47's tree the fetch table's gates of 48 registers
# arrived 88 to 134 ps later than on r46's (up to 673 ps against a mean of 615 ps at SS on placement parasitics), and
# the setup repair after the tree started at -79.3 ps on a path from such a register into the ungated tree. The delay
# buffers ahead of those gates also fed gates whose registers arrive near the mean, so none of them can simply go.
# Instead a gate whose registers arrive more than late_limit after the mean takes its clock from another tap of the
# tree, one whose arrival lies nearer the gate's share of the lateness, as the SRAMs do; each um of extra wire counts as
# three ps. The caller has propagated clocks and placement parasitics, and legalizes afterwards.

# The registers below a net, through buffers and clock gates
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[registers_below [$output getNet]]
      }
    } elseif {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $inst
    }
  }
  return $found
}

proc clock_arrival {pin_name} {
  return [get_property [sta::find_pin $pin_name] arrival_max_rise]
}

# Buffer outputs that reach the clock port through buffers alone, never behind a clock gate, with their arrival and
# place; the tree builder's delay chains are left out
proc port_taps {block} {
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match delaybuf* [$inst getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [$net getFirstOutput]
    }
    if {$driver ne "NULL" || [llength [$net getBTerms]] == 0} {
      continue
    }
    set arrival [clock_arrival "[$inst getName]/[[$output getMTerm] getName]"]
    lappend taps [list [$output getNet] $arrival {*}[lrange [$output getAvgXY] 1 2]]
  }
  return $taps
}

proc retap_late_gates {block late_limit} {
  set dbu [$block getDbUnitsPerMicron]
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] ||
        [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set sum [expr {$sum + [clock_arrival "[$inst getName]/CLK"]}]
    incr count
  }
  set mean [expr {$sum / $count}]
  set taps [port_taps $block]
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    # Only a gate clocked from the port through buffers alone: a gate behind another gate (the register clock gate's
    # subtree) must keep that gate's clock, and the register clock gate has its own step below
    set net [[$gate findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [$net getFirstOutput]
    }
    if {$driver ne "NULL" || [llength [$net getBTerms]] == 0 || [$gate getName] eq "u_regs.u_clock_gate.u_icg"} {
      continue
    }
    set output [$gate getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set registers [registers_below [$output getNet]]
    if {[llength $registers] == 0} {
      continue
    }
    set gate_sum 0.0
    foreach register $registers {
      set gate_sum [expr {$gate_sum + [clock_arrival "[$register getName]/CLK"]}]
    }
    set late [expr {$gate_sum / [llength $registers] - $mean}]
    if {$late <= $late_limit} {
      continue
    }
    set pin [$gate findITerm CLK]
    set now [clock_arrival "[$gate getName]/CLK"]
    set target [expr {$now - $late}]
    lassign [lrange [$pin getAvgXY] 1 2] x y
    set best ""
    set best_cost 1e18
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      set cost [expr {abs($arrival - $target) + 3.0 * $distance}]
      if {$cost < $best_cost} {
        set best $tap
        set best_cost $cost
      }
    }
    lassign $best net arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    # Only a tap that is earlier by a third of the lateness, wire included, is worth the move
    if {$best eq "" || $net eq [$pin getNet] || $arrival + 1.0 * $distance > $now - $late / 3.0} {
      continue
    }
    $pin disconnect
    $pin connect $net
    incr moved
    utl::info FLW 48 [format "%s: %d registers %.1f ps after the mean of %.1f ps; clock pin from %.1f ps to a tap at %.1f ps,\
      %.1f um away" [$gate getName] [llength $registers] $late $mean $now $arrival $distance]
  }
  return $moved
}

for {set round 0} {$round < 3} {incr round} {
  set moved [retap_late_gates $block 30.0]
  estimate_parasitics -placement
  utl::info FLW 49 "Late gated subtrees, round $round: $moved clock gates moved to an earlier tap"
  if {$moved == 0} {
    break
  }
}

# TAPS ON THE TREE
# Buffer outputs that reach the clock port through buffers alone, never behind a clock gate, with their arrival. The
# delay chains that the tree builder adds are left out, because the register clock gate's chain goes below.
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
set register_mean [expr {$register_sum / $register_count}]
utl::info FLW 31 [format "Mean arrival at %d registers %.1f ps" $register_count $register_mean]

set dbu [$block getDbUnitsPerMicron]
set taps {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [string match delaybuf* [$inst getName]]} {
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
  lappend taps [list [$output getNet] $arrival {*}[lrange [$output getAvgXY] 1 2]]
}

# The tap whose arrival lies nearest the target, where each um of extra wire counts as three ps. At one ps an um,
# SRAMs took taps up to 100 um away and their unbuffered wire added up to 170 ps.
proc nearest_tap {taps pin target {weight 3.0}} {
  lassign [lrange [$pin getAvgXY] 1 2] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost 1e18
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + $weight * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# SRAM CLOCK PINS ON THE TREE
# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the tap whose arrival lies nearest the target.
# Hung straight on a leaf, an SRAM loaded that leaf with a long unbuffered wire and arrived 155 ps after the launching
# registers at FF, where each write-data input then missed hold by 148 ps. The target is 60 ps ahead of the registers'
# mean arrival at SS: that covers the SRAM's 50 ps hold time, which holds at every corner, and gives the read path the
# same time back. A first tap is taken for the buffer's delay at 40 ps; the arrival at the pin is then measured and the
# tap changed for the difference, four times at most. With a BUFx4, its delay taken as 25 ps and no measured round,
# the SRAMs arrived from 105 ps ahead of the mean to 104 ps after it; with three rounds at 3 ps an um of distance, from
# 145 ps ahead to 64 ps after, since the taps near each SRAM lie on few levels of the tree.
set sram_target [expr {$register_mean - 60.0}]
set sram_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_buffers {}
foreach sram_clock $sram_clocks {
  set pin [lindex $sram_clock 0]
  set sram [$pin getInst]
  set name [string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$name]
  set net [odb::dbNet_create $block clk_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # Just outside the edge that holds the pin (west, or east on a mirrored SRAM); detailed placement makes it legal
  lassign [lrange [$pin getAvgXY] 1 2] x y
  set box [$sram getBBox]
  if {$x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMax] + 2 * $dbu}]
  } else {
    set x [expr {[$box xMin] - 2 * $dbu - [$sram_buffer_master getWidth]}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [nearest_tap $taps [$buffer findITerm A] [expr {$sram_target - 40.0}]]
  lappend sram_buffers [list $buffer $pin]
}
# In the measured rounds an um counts as half a ps, since the tap's wire now drives one buffer input and no SRAM; the
# best tap seen for each SRAM is kept.
array set best {}
for {set round 0} {$round < 5} {incr round} {
  estimate_parasitics -placement
  set moved 0
  foreach sram_buffer $sram_buffers {
    lassign $sram_buffer buffer pin
    set input [$buffer findITerm A]
    set error [expr {[get_property [sta::find_pin "[[$pin getInst] getName]/clk"] arrival_max_rise] - $sram_target}]
    if {![info exists best($buffer)] || abs($error) < abs([lindex $best($buffer) 1])} {
      set best($buffer) [list [$input getNet] $error]
    }
    if {abs($error) < 10.0 || $round == 4} {
      continue
    }
    set tap [lsearch -exact -index 0 -inline $taps [$input getNet]]
    $input disconnect
    $input connect [nearest_tap $taps $input [expr {[lindex $tap 1] - $error}] 0.5]
    incr moved
  }
  utl::info FLW 35 "SRAM clock round $round: $moved buffers moved to another tap"
}
foreach sram_buffer $sram_buffers {
  set input [[lindex $sram_buffer 0] findITerm A]
  set tap_net [lindex $best([lindex $sram_buffer 0]) 0]
  if {[$input getNet] ne $tap_net} {
    $input disconnect
    $input connect $tap_net
  }
}

# REGISTER CLOCK GATE ON THE TREE
# With insertion delay on, the tree builder balanced clk_reg on its own and put a chain of about 50 delay buffers
# ahead of its gate, so that the 106 registers on clk_reg arrived 560 ps after the mean. The gate is moved to the tap
# that brings its registers to the mean arrival, and the buffers left without a load are removed.
set register_gate [$block findInst u_regs.u_clock_gate.u_icg]
set gate_clock [$register_gate findITerm CLK]
set gate_arrival [get_property [sta::find_pin "[$register_gate getName]/CLK"] arrival_max_rise]
set gated_sum 0.0
set gated_count 0
foreach clock_pin [all_registers -clock clk_reg -clock_pins] {
  set gated_sum [expr {$gated_sum + [get_property $clock_pin arrival_max_rise]}]
  incr gated_count
}
if {$gated_count == 0} {
  utl::error FLW 32 "No register found on clk_reg."
}
set subtree [expr {$gated_sum / $gated_count - $gate_arrival}]
set old_net [$gate_clock getNet]
$gate_clock disconnect
$gate_clock connect [nearest_tap $taps $gate_clock [expr {$register_mean - $subtree}]]
set net $old_net
while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set chain_buffer [$driver getInst]
  set unloaded $net
  set net [[$chain_buffer findITerm A] getNet]
  odb::dbInst_destroy $chain_buffer
  odb::dbNet_destroy $unloaded
}
utl::info FLW 33 [format "Register clock gate moved from %.1f ps to a tap for its %.1f ps subtree" $gate_arrival $subtree]

# The first tap, chosen at 3 ps an um of distance, left the registers on clk_reg 213 ps after the mean at SS (r09). As
# for the SRAMs, their mean arrival is then measured and the gate moved for the difference, four times at most at half
# a ps an um, and the best tap seen is kept.
set best_gate {}
for {set round 0} {$round < 5} {incr round} {
  estimate_parasitics -placement
  set gated_sum 0.0
  set gated_count 0
  foreach clock_pin [all_registers -clock clk_reg -clock_pins] {
    set gated_sum [expr {$gated_sum + [get_property $clock_pin arrival_max_rise]}]
    incr gated_count
  }
  set error [expr {$gated_sum / $gated_count - $register_mean}]
  utl::info FLW 36 [format "Register clock gate round %d: clk_reg registers %.1f ps from the mean" $round $error]
  if {$best_gate eq "" || abs($error) < abs([lindex $best_gate 1])} {
    set best_gate [list [$gate_clock getNet] $error]
  }
  if {abs($error) < 10.0 || $round == 4} {
    break
  }
  set tap [lsearch -exact -index 0 -inline $taps [$gate_clock getNet]]
  $gate_clock disconnect
  $gate_clock connect [nearest_tap $taps $gate_clock [expr {[lindex $tap 1] - $error}] 0.5]
}
if {[$gate_clock getNet] ne [lindex $best_gate 0]} {
  $gate_clock disconnect
  $gate_clock connect [lindex $best_gate 0]
}

estimate_parasitics -placement
repair_clock_nets

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival, which only exists now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach sram_clock $sram_clocks {
  set pin [lindex $sram_clock 0]
  set name "[[$pin getInst] getName]/clk"
  utl::info FLW 34 [format "%s arrives %.1f ps from the registers' mean" $name \
    [expr {[get_property [sta::find_pin $name] arrival_max_rise] - $register_mean}]]
}
write_db $build/3_1_tree.odb
