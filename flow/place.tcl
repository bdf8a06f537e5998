set input_db $::env(BUILD_DIR)/1_pdn.odb
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# At 0.6 the placer packed the logic between the tag macros and in the strip under them, and global routing overflowed
# there by 9,117 edges. At 0.5 it spreads into the west and east regions.
set density 0.5

# PORT BUFFERS
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R

# Inputs under case analysis (scan_en, test_mode) get no buffer from buffer_ports, so they get one here
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0 || [llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} {
    continue
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name input_[$bterm getName]
}
global_connect

# PLACEMENT WITHOUT PINS
global_placement -skip_io -density $density

# PINS BY SIDE
# The CHI channels enter from the north. The snoop and response pins take the middle of the north edge, over the two
# middle pairs, with the CHI requester pins to the west of them and DAT out to the east.
# DAT in keeps to the part of the north-west span west of tag 0. Each of its flit inputs gets an input buffer and a
# chain of hold buffers at its pin, and its capture registers follow the pins. On r46 the placer put the pins over
# tag 0 and its pin edge (x 100 to 150 um), and those cells filled the strip east of the tag's pin edge to 57.5% in
# its upper part (x 126 to 146, y 140 to 168), against 45.0% beside tag 1's: 337 hold buffers, 166 input buffers and
# 139 cells of the coherence engine. Detailed routing stalled there at 5,383 markers.
set banks_x0 1e9
set banks_x1 -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set banks_x0 [expr {min($banks_x0, [[$inst getBBox] xMin] / double($dbu))}]
    set banks_x1 [expr {max($banks_x1, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
set pair_width [expr {($banks_x1 - $banks_x0) / 4.0}]
set tag0_x0 [expr {[[[$block findInst u_bank0.u_tag.u_ram] getBBox] xMin] / double($dbu)}]
set middle_x0 [expr {$banks_x0 + $pair_width}]
set middle_x1 [expr {$banks_x0 + 3 * $pair_width}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

set sides [list \
  north_west_dat [list top:0-$tag0_x0 {datin_*}] \
  north_west [list top:0-$middle_x0 {req_* rspin_*}] \
  north_middle [list top:$middle_x0-$middle_x1 {snp_* rspout_* link_* clk}] \
  north_east [list top:$middle_x1-$die_x1 {datout_*}] \
  west [list left:0-$die_y1 {ing_*}] \
  south_west [list bottom:0-$banks_x0 {rst_n scan_* test_mode}] \
  south_east [list bottom:$banks_x1-$die_x1 {ntf_* axi_* reg_clken}] \
  east [list right:0-$die_y1 {clk_sensor pmc_*}]]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend unplaced [$bterm getName]
}
dict for {side rule} $sides {
  lassign $rule region patterns
  set names {}
  foreach name $unplaced {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  foreach name $names {
    set unplaced [lsearch -all -inline -not -exact $unplaced $name]
  }
  set_io_pin_constraint -region $region -pin_names $names
}
if {[llength $unplaced]} {
  utl::error FLW 10 "Ports without a side: $unplaced"
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

# The checks in CI need legal cells, pins, macros and grid, but not the timing-driven placement that follows
source flow/scan.tcl
if {[info exists ::env(GLOBAL_ONLY)]} {
  scan_stitch $build/scan_chains_global.txt
  detailed_placement
  global_connect
  write_db $build/2_1_global.odb
  exit
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $density

# SCAN CHAINS
scan_stitch
# The scan inputs have no load until the chains are stitched, so buffer_ports gave them no buffer. Without one, the
# first flop of a chain meets the port straight (scan_in[5] and scan_in[8] in r16, where repair left the others a
# buffer for their wire length).
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    set net [$bterm getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name input_[string map {[ _ ] {}} [$bterm getName]]
  }
}
scan_enable_tree $block
write_db $build/2_1_global.odb

# INPUT BUFFERS AT THEIR PINS
# The timing-driven placer draws an input's buffer toward its loads. On r38, 285 of 598 input buffers stood over 10 um
# from their pins (snp_flit[8] 68.9 um), so the port's own driver took the wire, and on r36 snp_flit[23] missed setup
# by 27.1 ps at sign-off behind a hold buffer that the port drove over 20 fF. Each buffer moves beside its pin, so
# that it drives the wire and hold buffers on the port's net stay at the pin. A pin over a macro keeps the placer's
# spot for its buffer: on r40 the buffers of the pins over tag 0 crowded its corners, and global routing overflowed
# there.
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match input* [[[lindex $loads 0] getInst] getName]]} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  set master [$buffer getMaster]
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set reach [expr {2 * $dbu}]
  set over_macro 0
  foreach box $macro_boxes {
    if {$x > [$box xMin] - $reach && $x < [$box xMax] + $reach && $y > [$box yMin] - $reach && $y < [$box yMax] + $reach} {
      set over_macro 1
      break
    }
  }
  if {!$over_macro} {
    $buffer setLocation $x $y
  }
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR BEFORE THE TREE
# With ideal clocks, so that the tree starts from met timing and its own repair has only the tree's skew to take up.
# On r34's placement (RTL of 60b8432) this took the SS corner from -110.9 ps WNS and -147 ns TNS to +3.5 ps and 0, with
# 151 threshold voltage swaps, 28 upsizes and 14 buffers, in 35 s with SS loaded alone (r37). With ideal clocks neither
# corner sees a clock latency, so loading both corners here mixes nothing.
# The margin of 60 ps stands for what the tree costs an ordinary register path. On r41 the mean clock arrival was
# 540 ps at SS, and the 5% derates on the unshared part of both clock paths took about 50 ps, so a margin of 10 ps
# left 2,722 endpoints failing after the tree. From r41's placement, margins of 40 and 60 ps took 55 and 77 s here and
# the tree's first repair then reached -27.6 ps and -6.3 ps within the same time (runs/r42).
estimate_parasitics -placement
repair_timing -setup -setup_margin 60 -repair_tns 5
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 2_place
write_db $build/2_place.odb
