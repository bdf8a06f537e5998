set input_db $::env(BUILD_DIR)/3_cts.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/report_corner.tcl
source flow/useful_skew.tcl

# The stage loads the SS corner alone: it repairs setup, and hold is repaired after the tree at FF alone
# (flow/cts_repair.tcl). With both corners loaded the timer gives clk_reg the SS tree delays at FF as well.
if {$corners ne "ss"} {
  utl::error FLW 43 "Global routing repairs setup with the SS corner alone; this session has $corners."
}

# ROUTING LAYERS
# Over the SRAMs only M6 runs horizontally. No cell pin sits on M5 to M7, so those layers keep all their tracks. With
# 5% held back on them, r44's tree database routed with an overflow of 281 after 30 iterations in 30 minutes, in
# gcells at the west edge of the bank 0 data column (x 80 to 120 um, 121 of it on M6 over the macros and 123 on M4),
# and the slew repair that followed, whose every buffer reroutes its nets and rechecks the overflow, made no progress
# report in 75 minutes. With none held back the same database routed with no overflow in 12 minutes (probe g1).
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.0

# GLOBAL ROUTE
file delete {*}[glob -nocomplain $reports/4_congestion*.rpt]
# Overflow left after the router's own iterations is reported and counted below rather than stopping the stage
# With five of the router's iterations, r36 kept an overflow of 84 and r38's placement 62, each in single gcells
# where an M6 strap pair leaves one track over a data macro or a row of crossings over the west pair takes every
# track; with 30, r38's placement routed with none in 4 minutes (runs/r40). The cap of five dated from floorplans with
# thousands of overflows, where more iterations spread the demand and raised it (runs/r10, r13).
global_route -congestion_report_file $reports/4_congestion.rpt -verbose -allow_congestion -congestion_iterations 30

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
# With no margin, 241 pins stood over the 320 ps slew limit at SS once extracted (r16), worst 382 ps on the scan
# enable net of the u_bank0 valid bits (93 loads on one BUFx24). Repair aimed 20% under the limit until r21, where two
# nets read 245 ps at SS on the global routes and 335 to 351 ps once routed and extracted (net9564, 145 um on M2 and
# M3 behind a BUFx24; a 74 um scan hop from a flop's QN): routed, the lower metals' resistance reads about 1.4 times
# the estimate. Repair aims 35% under the limit.
repair_design -slew_margin 35 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# SETUP ON GLOBAL ROUTES
# On the routes of commit e8741c6, setup at SS read -193.3 ps / -281.4 ns against -108.1 ps / -5.6 ns on placement
# parasitics: nets that the router took round the congested column grew long. The hold buffers stay (no removal).
# Setup at SS fell from -0.1 ps on global routes to -52.1 ps once extracted in r16, so repair aims 20 ps above 0.
#
# The repair takes the worst 5% of the failing endpoints, in two parts with useful skew between them, as after the
# tree. With half of them it ran 1,000 iterations in 80 minutes on r42's probe of the same flow (e2, 6 threads), from
# -96.7 ps / -60.8 ns to -33.4 ps / -3.0 ns, and from iteration 230 on it held at the worst endpoint, a gated launch
# of the bank 1 tag compare into u_bank1.state_q[164] on the ungated tree. With 30 passes an endpoint, r42's first
# part held at -26.1 ps from iteration 70 to 270 and then went on to +12.6 ps, and the stage ended at +15.4 ps in
# 56 minutes; with 5 passes the same database stood at -45.8 ps after 275 iterations (r42b, stopped). Each part stops
# at 500 iterations. The limit ends the sizing phase (marked + in the log) that follows the endpoint passes while setup
# is still missed and walks every endpoint under the margin: on r43 the first part's endpoint passes ended at iteration
# 371 at -55.6 ps, and the sizing phase reached -41.4 ps by iteration 493 and -34.5 ps by 680, about 3.5 s each.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -repair_tns 5 -max_passes 30 -max_iterations 500 -skip_buffer_removal -verbose
estimate_parasitics -global_routing
useful_skew groute_skew
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -repair_tns 5 -max_passes 30 -max_iterations 500 -skip_buffer_removal -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/4_congestion_repair.rpt -allow_congestion
check_placement -verbose
estimate_parasitics -global_routing
# The router writes a congestion report only where overflow is left. The incremental route after repair wrote none on
# a database whose first route had overflow, so the absence of its report is stated and not counted as zero.
proc count_markers {file} {
  set handle [open $file]
  set count [regexp -all {violation type} [read $handle]]
  close $handle
  return $count
}
set notes {}
if {[file exists $reports/4_congestion.rpt]} {
  lappend notes "congestion markers after the first global route [count_markers $reports/4_congestion.rpt]"
} else {
  lappend notes "congestion markers after the first global route: no report written"
}
if {[file exists $reports/4_congestion_repair.rpt]} {
  lappend notes "congestion markers after the incremental route [count_markers $reports/4_congestion_repair.rpt]"
} else {
  lappend notes "congestion markers after the incremental route: no report written"
}

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30

report_stage 4_1_groute $notes
write_db $build/4_1_groute.odb
