set checked_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD_DIR)/2_place.odb"}]
set failures 0

proc result {item ok detail} {
  puts [format "%-4s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

if {![file exists $checked_db]} {
  result database 0 "$checked_db is missing"
  exit 1
}
read_db $checked_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

# UTILIZATION AT FLOORPLAN
set property [odb::dbDoubleProperty_find $block floorplan_utilization]
if {$property eq "NULL"} {
  result utilization 0 "the floorplan left no utilization figure"
} else {
  set utilization [$property getValue]
  result utilization [expr {abs($utilization - 0.54) <= 0.02}] [format "%.3f at floorplan, target 0.54 +- 0.02" $utilization]
}

# SENSOR
set sensor [$block findInst u_sensor]
if {$sensor eq "NULL"} {
  result sensor 0 "u_sensor is missing"
} else {
  set box [$sensor getBBox]
  set east_gap [expr {[um [$die xMax]] - [um [$box xMax]]}]
  set centre_y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set target_y [expr {([um [$die yMin]] + [um [$die yMax]]) / 3}]
  result "sensor east side" [expr {abs($east_gap - 30.0) <= $site_width}] [format "%.3f um from the east edge, target 30" $east_gap]
  result "sensor centre height" [expr {abs($centre_y - $target_y) <= $site_width}] \
    [format "centre at %.3f um, target %.3f" $centre_y $target_y]
  result "sensor orientation" [expr {[$sensor getOrient] eq "R0" && [$sensor getPlacementStatus] eq "FIRM"}] \
    "[$sensor getOrient], [$sensor getPlacementStatus]"

  set halo 3.0
  set keepout [list [expr {[$box xMin] - $halo * $dbu}] [expr {[$box yMin] - $halo * $dbu}] \
                 [expr {[$box xMax] + $halo * $dbu}] [expr {[$box yMax] + $halo * $dbu}]]
  lassign $keepout kx0 ky0 kx1 ky1
  set intruders {}
  foreach inst [$block getInsts] {
    if {$inst eq $sensor} {
      continue
    }
    set ib [$inst getBBox]
    if {[$ib xMax] > $kx0 && [$ib xMin] < $kx1 && [$ib yMax] > $ky0 && [$ib yMin] < $ky1} {
      lappend intruders [$inst getName]
    }
  }
  result "sensor halo" [expr {[llength $intruders] == 0}] \
    "[llength $intruders] instances within 3 um [lrange $intruders 0 4]"

  set blocked {}
  foreach obstruction [$block getObstructions] {
    set ob [$obstruction getBBox]
    if {[$ob xMin] <= $kx0 && [$ob yMin] <= $ky0 && [$ob xMax] >= $kx1 && [$ob yMax] >= $ky1} {
      lappend blocked [[$ob getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4} {
    if {$layer ni $blocked} {
      lappend missing $layer
    }
  }
  result "sensor routing blockage" [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? "no blockage on $missing" : "M1 to M4 blocked over sensor and halo"}]

  set clearance 1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set mb [$inst getBBox]
      if {[$mb yMax] > $ky0 && [$mb yMin] < $ky1} {
        set clearance [expr {min($clearance, [um $kx0] - [um [$mb xMax]])}]
      }
    }
  }
  result "sensor halo to bank 1" [expr {$clearance >= 1.0 - 1e-6}] [format "%.3f um, at least 1" $clearance]
}

# PORT SIDES
set tag0 [$block findInst u_bank0.u_tag.u_ram]
set tag1 [$block findInst u_bank1.u_tag.u_ram]
set banks_x0 1e9
set banks_x1 -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set banks_x0 [expr {min($banks_x0, [um [[$inst getBBox] xMin]])}]
    set banks_x1 [expr {max($banks_x1, [um [[$inst getBBox] xMax]])}]
  }
}
set tag0_x0 [um [[$tag0 getBBox] xMin]]
set middle_x0 [expr {$banks_x0 + ($banks_x1 - $banks_x0) / 4.0}]
set middle_x1 [expr {$banks_x0 + 3 * ($banks_x1 - $banks_x0) / 4.0}]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
# pattern side from to; the first rule whose pattern matches a port applies to it. DAT in keeps west of tag 0, so
# that its hold chains stay away from the tag's pin edge (flow/place.tcl).
set port_rules [list \
  {datin_*} north 0 $tag0_x0 \
  {req_* rspin_*} north 0 $middle_x0 \
  {snp_* rspout_* link_* clk} north $middle_x0 $middle_x1 \
  {datout_*} north $middle_x1 $die_x1 \
  {ing_*} west 0 $die_y1 \
  {rst_n scan_* test_mode} south 0 $banks_x0 \
  {ntf_* axi_* reg_clken} south $banks_x1 $die_x1 \
  {clk_sensor pmc_*} east 0 $die_y1]
set misplaced {}
set wrong_layer {}
set count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  set name [$bterm getName]
  set rule ""
  foreach {patterns side from to} $port_rules {
    foreach pattern $patterns {
      if {$rule eq "" && [string match $pattern $name]} {
        set rule [list $side $from $to]
      }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced $name
    lappend wrong_layer $name
    continue
  }
  if {$rule eq ""} {
    lappend misplaced $name
    continue
  }
  lassign $rule side from to
  set pb [lindex [[lindex $pins 0] getBoxes] 0]
  if {[[$pb getTechLayer] getName] ni {M4 M5 M6}} {
    lappend wrong_layer $name
  }
  set x [expr {([um [$pb xMin]] + [um [$pb xMax]]) / 2}]
  set y [expr {([um [$pb yMin]] + [um [$pb yMax]]) / 2}]
  switch $side {
    north {set ok [expr {[$pb yMax] == [$die yMax] && $x >= $from && $x <= $to}]}
    south {set ok [expr {[$pb yMin] == [$die yMin] && $x >= $from && $x <= $to}]}
    west {set ok [expr {[$pb xMin] == [$die xMin] && $y >= $from && $y <= $to}]}
    east {set ok [expr {[$pb xMax] == [$die xMax] && $y >= $from && $y <= $to}]}
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
result "port sides" [expr {$count > 0 && [llength $misplaced] == 0}] \
  "[expr {$count - [llength $misplaced]}] of $count ports on their planned side [lrange $misplaced 0 4]"
result "port layers" [expr {$count > 0 && [llength $wrong_layer] == 0}] \
  "[llength $wrong_layer] ports off M4 to M6 [lrange $wrong_layer 0 4]"

# MACROS
set wrong_orient {}
set not_south {}
set data {}
set srams {}
foreach bank {0 1} {
  for {set slice 0} {$slice < 8} {incr slice} {
    set inst [$block findInst u_bank$bank.u_data$slice.u_ram]
    if {$inst eq "NULL"} {
      lappend wrong_orient "u_bank$bank.u_data$slice.u_ram missing"
      continue
    }
    lappend data $inst
    if {[$inst getOrient] ne [expr {$bank ? "R0" : "MY"}]} {
      lappend wrong_orient [$inst getName]
    }
  }
  set tag [$block findInst u_bank$bank.u_tag.u_ram]
  if {[$tag getOrient] ne [expr {$bank ? "R0" : "MY"}]} {
    lappend wrong_orient [$tag getName]
  }
}
result "macro orientation" [expr {[llength $wrong_orient] == 0}] \
  [expr {[llength $wrong_orient] ? $wrong_orient : "data pairs bank 0 MY beside bank 1 R0, tags MY and R0 facing the middle of the north band"}]

set stack_gap [expr {2 * [[$tech findLayer M4] getPitch]}]
foreach inst $data {
  set box [$inst getBBox]
  set supported [expr {[$box yMin] == [$core yMin]}]
  foreach other $data {
    set ob [$other getBBox]
    set gap [expr {[$box yMin] - [$ob yMax]}]
    if {$gap >= 0 && $gap <= $stack_gap && [$ob xMin] == [$box xMin]} {
      set supported 1
    }
  }
  if {!$supported} {
    lappend not_south [$inst getName]
  }
}
result "data macros flush south" [expr {[llength $data] == 16 && [llength $not_south] == 0}] \
  "[expr {[llength $data] - [llength $not_south]}] of 16 on the south edge or stacked on the macro below"
set not_north {}
foreach tag [list $tag0 $tag1] {
  if {[[$tag getBBox] yMax] != [$core yMax]} {
    lappend not_north [$tag getName]
  }
}
result "tag macros flush north" [expr {[llength $not_north] == 0}] \
  [expr {[llength $not_north] ? $not_north : "both tags on the north core edge"}]

# Standard cells keep 5 um from each tag's pin edge along the tag's height (flow/floorplan.tcl); taps are not counted
set tag_keepout 5.0
set in_keepout {}
foreach tag [list $tag0 $tag1] {
  set box [$tag getBBox]
  if {[$tag getOrient] eq "MY"} {
    set kx0 [um [$box xMax]]
    set kx1 [expr {$kx0 + $tag_keepout}]
  } else {
    set kx1 [um [$box xMin]]
    set kx0 [expr {$kx1 - $tag_keepout}]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq "TAPCELL_ASAP7_75t_R"} {
      continue
    }
    set ib [$inst getBBox]
    if {[um [$ib xMax]] > $kx0 + 1e-6 && [um [$ib xMin]] < $kx1 - 1e-6 && [$ib yMax] > [$box yMin] && [$ib yMin] < [$box yMax]} {
      lappend in_keepout [$inst getName]
    }
  }
}
result "tag pin edge keep-outs" [expr {[llength $in_keepout] == 0}] \
  "[llength $in_keepout] cells within [format %.1f $tag_keepout] um of a tag's pin edge [lrange $in_keepout 0 4]"

set srams [concat $data [list $tag0 $tag1]]
set narrow {}
foreach a $srams {
  set ab [$a getBBox]
  set nearest 1e9
  foreach b $srams {
    set bb [$b getBBox]
    if {$a eq $b || [$bb xMin] < [$ab xMax] || [$bb yMin] >= [$ab yMax] || [$bb yMax] <= [$ab yMin]} {
      continue
    }
    set nearest [expr {min($nearest, [um [$bb xMin]] - [um [$ab xMax]])}]
  }
  # place_macro truncates a location to the database unit, so a 15 um channel can come out one unit short
  if {$nearest > 1e-6 && $nearest < 15.0 - 1.5 / $dbu} {
    lappend narrow [format "%s %.2f" [$a getName] $nearest]
  }
}
result "macro channels" [expr {[llength $narrow] == 0}] \
  [expr {[llength $narrow] ? $narrow : "every channel between macros abuts or is at least 15 um"}]

# TAPS
set bare 0
set rows 0
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend taps [$inst getBBox]
  }
}
foreach row [$block getRows] {
  incr rows
  set rb [$row getBBox]
  set found 0
  foreach tap $taps {
    if {[$tap yMin] == [$rb yMin] && [$tap xMin] >= [$rb xMin] && [$tap xMax] <= [$rb xMax]} {
      set found 1
      break
    }
  }
  if {!$found} {
    incr bare
  }
}
result "row taps" [expr {$rows > 0 && $bare == 0}] "$bare of $rows row segments without a tap"

# ROUTING LAYERS
set top [$block getMaxRoutingLayer]
set top_name [expr {$top > 0 ? [[$tech findRoutingLayer $top] getName] : "unset"}]
result "signal routing layers" [expr {$top > 0 && $top <= [[$tech findLayer M7] getRoutingLevel]}] \
  "top signal layer $top_name, limit M7"

# SCAN CHAINS
# Each chain is walked from its scan_in port through SI and QN, past the buffers that repair puts on the way.
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend loads {*}[next_loads [[$inst getFirstOutput] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    }
  }
  return $loads
}
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst getFirstOutput] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set broken {}
set on_chain 0
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set loads [next_loads [$bterm getNet]]
  set length 0
  set last ""
  while {[llength $loads] == 1} {
    set last [lindex $loads 0]
    incr length
    if {$length > $scan_flops} {
      break
    }
    set qn [[$last findITerm QN] getNet]
    if {$qn eq "NULL"} {
      set loads {}
      break
    }
    set loads [next_loads $qn]
  }
  if {[llength $loads] > 1 || $last eq "" || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} {
    lappend broken "chain $chain after $length flops"
  } elseif {[string match *first_stage* [$last getName]]} {
    lappend broken "chain $chain ends on [$last getName]"
  }
  lappend lengths $length
  incr on_chain $length
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
result "scan chains" [expr {[llength $broken] == 0 && $on_chain == $scan_flops && $scan_flops > 0 && $spread <= 1}] \
  "[llength $lengths] chains of [join [lsort -unique -integer $lengths] /] flops, $on_chain of $scan_flops scan flops\
  on them[expr {[llength $broken] ? ", broken: [join $broken {, }]" : ""}]"

puts "check-floorplan: $failures failures"
exit [expr {$failures > 0}]
