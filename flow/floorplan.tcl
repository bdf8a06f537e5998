source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# The flops take their scan twins first, so that the utilization reported is that of the netlist that is placed.
source flow/scan.tcl
scan_swap

# CELL AND MACRO AREA OF THE NETLIST
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The outline is frozen with the RTL. It was derived from the frozen 1.1 netlist: (14,930 um2 of cells + 14,468 um2
# of macros and sensor) / 0.54 = 54,441 um2 at an aspect ratio of 2:1, the height rounded up to a whole step and the
# width from the area, rounded up (see the plan's floorplan section). The utilization that results is reported below
# and held to the 54% start by scripts/check_floorplan.tcl.
set core_width 328.32
set core_height 166.32

# Every edge and margin is a whole number of steps that hold rows, sites and the M1, M4 and M5 pitches, so that macros
# flush with the core edges keep their pins on track.
set site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set step_dbu [$site getHeight]
foreach pitch [list [$site getWidth] [[$tech findLayer M1] getPitch] [[$tech findLayer M4] getPitch] \
                 [[$tech findLayer M5] getPitch]] {
  set a $step_dbu
  set b $pitch
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  set step_dbu [expr {$step_dbu / $a * $pitch}]
}
set step [expr {$step_dbu / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

foreach {name size} [list width $core_width height $core_height] {
  set steps [expr {$size / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    utl::error FLW 21 "The frozen core $name of $size um is not a whole number of $step um steps."
  }
}
set margin $step
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# TIE CELLS
# Synthesis leaves one tie cell on a whole bus of constants. Each load gets its own, placed beside it.
set tie_masters {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TIE* $name] && $name ni $tie_masters} {
    lappend tie_masters $name
  }
}
foreach name $tie_masters {
  set cell [lindex [get_lib_cells */$name] 0]
  set port [expr {[string match TIEHI* $name] ? "H" : "L"}]
  repair_tie_fanout -separation 2 "[get_name [get_property $cell library]]/$name/$port"
}

# ROUTING LAYERS
# Signals and clocks stay on M7 and below. M8 and M9 carry only the grid.
set_routing_layers -signal M2-M7 -clock M4-M7

# SENSOR
set sensor [$block findInst u_sensor]
set sensor_width [expr {[[$sensor getMaster] getWidth] / double($dbu)}]
set sensor_height [expr {[[$sensor getMaster] getHeight] / double($dbu)}]
set sensor_halo 3.0
set sensor_x0 [expr {$die_width - 30.0 - $sensor_width}]
set sensor_y0 [expr {$die_height / 3.0 - $sensor_height / 2.0}]

# Its signal pins are on M5, so the origin moves by less than half an M5 pitch to put them on tracks
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m5_pitch [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]
foreach mterm [[$sensor getMaster] getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set x [expr {round($sensor_x0 * $dbu)}]
set off_track [expr {($x + $pin_x - [lindex $m5_tracks 0]) % $m5_pitch}]
if {$off_track > $m5_pitch / 2} {
  set off_track [expr {$off_track - $m5_pitch}]
}
set sensor_x0 [expr {($x - $off_track) / double($dbu)}]
$sensor setOrient R0
$sensor setLocation [expr {round($sensor_x0 * $dbu)}] [expr {round($sensor_y0 * $dbu)}]
$sensor setPlacementStatus FIRM

set halo_dbu [expr {round($sensor_halo * $dbu)}]
odb::dbBox_create $sensor $halo_dbu $halo_dbu $halo_dbu $halo_dbu
# The keep-out ends in the middle of a row. Ending on a row edge, it cut the rail there into slivers that the grid
# check found unconnected.
set row_height [$site getHeight]
set core_y0_dbu [expr {round($core_y0 * $dbu)}]
set keepout_y0 [expr {round(($sensor_y0 - $sensor_halo) * $dbu)}]
set keepout_y1 [expr {round(($sensor_y0 + $sensor_height + $sensor_halo) * $dbu)}]
set keepout_y0 [expr {$core_y0_dbu + (($keepout_y0 - $core_y0_dbu - $row_height / 2) / $row_height) * $row_height \
                        + $row_height / 2}]
set keepout_y1 [expr {$core_y0_dbu + (($keepout_y1 - $core_y0_dbu + $row_height / 2 - 1) / $row_height) * $row_height \
                        + $row_height / 2}]
set keepout [list [expr {round(($sensor_x0 - $sensor_halo) * $dbu)}] $keepout_y0 \
               [expr {round(($sensor_x0 + $sensor_width + $sensor_halo) * $dbu)}] $keepout_y1]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# DATA MACROS
# Each pair stands MY beside R0 with their pins facing one channel. Pairs abut back to back, and the banks end 1 um
# short of the sensor's keep-out.
set data_master [$db findMaster fakeram_256x64]
set data_width [expr {[$data_master getWidth] / double($dbu)}]
set data_height [expr {[$data_master getHeight] / double($dbu)}]
set channel 15.0
set pair_width [expr {2 * $data_width + $channel}]
set banks_x1 [expr {$sensor_x0 - $sensor_halo - 1.0}]
set banks_x0 [expr {$core_x0 + floor(($banks_x1 - 4 * $pair_width - $core_x0) / $site_width) * $site_width}]
if {$banks_x0 < $core_x0} {
  utl::error FLW 1 "The core is [format %.1f $core_width] um wide, too narrow for both banks."
}

# The upper row stands two M4 tracks above the lower one. Abutted, the route to each upper macro's lowest pin broke the
# M4 spacing to the macro below.
set row_gap [expr {2 * [[$tech findLayer M4] getPitch] / double($dbu)}]
# Each pair holds one slice of the line in both banks: bank 0's macro MY on the west, bank 1's R0 on the east. The
# fill line, the snoop read multiplexer and the victim line of a slice then meet in the pair's channel.
foreach pair {0 1 2 3} {
  set pair_x0 [expr {$banks_x0 + $pair * $pair_width}]
  foreach row {0 1} {
    set slice [expr {2 * $pair + $row}]
    set y [expr {$core_y0 + $row * ($data_height + $row_gap)}]
    place_macro -macro_name u_bank0.u_data$slice.u_ram -location [list $pair_x0 $y] -orientation MY -exact
    place_macro -macro_name u_bank1.u_data$slice.u_ram -location [list [expr {$pair_x0 + $data_width + $channel}] $y] \
      -orientation R0 -exact
  }
}

# TAG MACROS
# The tags stand at the two ends of the banks, bank 0's MY in the west and bank 1's R0 in the east, with their pins
# facing the middle of the north band. Standing 30 um apart around the middle, they left the north band's middle only M6
# to run east and west over them, and the placed block's global route overflowed by 1,989 there, chiefly over tag 0. At
# the ends the same placement probe gave 4 (runs/r15).
set tag_master [$db findMaster fakeram7_64x256]
set tag_width [expr {[$tag_master getWidth] / double($dbu)}]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]
set tag_y [expr {$core_y1 - $tag_height}]
if {$tag_y < $core_y0 + 2 * $data_height + $row_gap} {
  utl::error FLW 2 "The core is [format %.1f $core_height] um high, too low for the tag macros over the banks."
}
place_macro -macro_name u_bank0.u_tag.u_ram -location [list $banks_x0 $tag_y] -orientation MY -exact
place_macro -macro_name u_bank1.u_tag.u_ram -location [list [expr {$banks_x0 + 4 * $pair_width - $tag_width}] $tag_y] \
  -orientation R0 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 0.54

# An end cap that tapcell leaves inside the sensor's keep-out has its rail cut by the M1 blockage there
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_R"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $keepout_x0 && [$box xMin] < $keepout_x1 && [$box yMax] > $keepout_y0 && [$box yMin] < $keepout_y1} {
    utl::info FLW 20 "Removed [$inst getName] from the sensor keep-out."
    odb::dbInst_destroy $inst
  }
}

# KEEP-OUT AT THE TAG PIN EDGES
# A tag macro's 256 read data pins take every M4 track (0.048 um apart) of the lowest 12.3 um of its pin edge, and its
# 256 write data pins every track of another 12.3 um span. Each pin's route leaves on its own track and must step to M3
# or M5 within a few um, in vias that stand apart in x, and cells at the edge take those tracks for their own pin access.
# On r46 the detailed router stalled at 5,383 markers, 3,844 of them within 4 um of tag 0's pin edge, where cells filled
# 45% of the first 6 um against 23% at tag 1's (y 122 to 135 um, beside the read data pins). Standard cells therefore
# keep 5 um from each pin edge along the tag's height. The taps already stand at the row ends there, and a blockage
# over a tap fails the placement check, so each row that reaches beside the edge gets placement blockages over the
# pieces between its taps, up to 5 um from the edge. On r47 one blockage a row from its last tap on left the row that
# straddles the tag's lower edge open, and the gaps between the taps and the end caps beside tag 1, and 37 cells
# stood there.
set tag_keepout [expr {round(5.0 * $dbu)}]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lappend taps [$inst getBBox]
  }
}
set tag_blockages 0
foreach name {u_bank0.u_tag.u_ram u_bank1.u_tag.u_ram} {
  set tag [$block findInst $name]
  set box [$tag getBBox]
  set east [expr {[$tag getOrient] eq "MY"}]
  set edge [expr {$east ? [$box xMax] : [$box xMin]}]
  set far [expr {$east ? $edge + $tag_keepout : $edge - $tag_keepout}]
  foreach row [$block getRows] {
    set rb [$row getBBox]
    if {[$rb yMax] <= [$box yMin] || [$rb yMin] >= [$box yMax] || [$rb xMax] <= min($edge, $far)
        || [$rb xMin] >= max($edge, $far)} {
      continue
    }
    # The free pieces of the row between the edge and the far limit, with the taps cut out
    set pieces [list [list [expr {min($edge, $far)}] [expr {max($edge, $far)}]]]
    foreach ib $taps {
      if {[$ib yMin] != [$rb yMin]} {
        continue
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece x0 x1
        if {[$ib xMax] <= $x0 || [$ib xMin] >= $x1} {
          lappend cut $piece
          continue
        }
        if {[$ib xMin] > $x0} {
          lappend cut [list $x0 [$ib xMin]]
        }
        if {[$ib xMax] < $x1} {
          lappend cut [list [$ib xMax] $x1]
        }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece x0 x1
      odb::dbBlockage_create $block $x0 [$rb yMin] $x1 [$rb yMax]
      incr tag_blockages
    }
  }
}
utl::info FLW 21 "Placement blockages at the tag pin edges: $tag_blockages."

# REPORT
set floorplan_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
odb::dbDoubleProperty_create $block floorplan_utilization $floorplan_utilization
set report [open $reports/1_floorplan.rpt w]
puts $report "cell area um2            [format %.0f $cell_area]"
puts $report "macro area um2           [format %.0f $macro_area]"
puts $report "core um                  [format {%.2f x %.2f} $core_width $core_height]"
puts $report "die um                   [format {%.2f x %.2f} $die_width $die_height]"
puts $report "utilization              [format %.3f $floorplan_utilization]"
puts $report "west region um           [format %.2f [expr {$banks_x0 - $core_x0}]]"
puts $report "banks x um               [format {%.2f to %.2f} $banks_x0 [expr {$banks_x0 + 4 * $pair_width}]]"
puts $report "east region um           [format %.2f [expr {$core_x1 - $banks_x0 - 4 * $pair_width}]]"
puts $report "strip under tags um      [format %.2f [expr {$tag_y - $core_y0 - 2 * $data_height - $row_gap}]]"
puts $report "sensor origin um         [format {%.3f %.3f} $sensor_x0 $sensor_y0]"
close $report

write_db $build/1_floorplan.odb
