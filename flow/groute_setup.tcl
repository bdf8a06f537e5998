set input_db $::env(BUILD_DIR)/4_2_hold.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/report_corner.tcl
source flow/gate_enables.tcl

# SETUP AGAIN ON GLOBAL ROUTES
# The hold stage on global routes judges setup from FF with scaled late delays. On r19 setup at SS on the global routes
# read +20.1 ps before that stage and -41.4 ps after it, at the endpoints (u_coalesce.state) that then missed by up to
# 36.3 ps at sign-off, so setup is repaired once more here, with SS alone. Buffers are not removed, so the hold
# buffers stay. On r20 this stage ended at +20.1 ps with a margin of 20 ps, and sign-off read -13.4 ps at SS after
# detailed routing (33 endpoints, SRAM write data behind hold buffers): the margin is 40 ps, for every endpoint.
if {$corners ne "ss"} {
  utl::error FLW 62 "Setup is repaired with the SS corner alone; this session has $corners."
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.0
if {![grt::have_routes]} {
  utl::error FLW 63 "4_2_hold.odb has no global route guides."
}
estimate_parasitics -global_routing
report_stage 4_3_setup_before
# The repair runs in two parts. The first takes the worst 5% of the endpoints under 0 ps, with 5 passes each, as in
# flow/groute.tcl. The second takes the worst 1% of those under the 40 ps margin, with 2 passes each. With the margin
# in one call, the repair kept working through the endpoints under 40 ps long after setup was met: on r42's global
# routes it reached +3.6 ps at iteration 245 and was still going, without a change, at iteration 330. The repair's
# iteration limit ends only an endpoint's passes in its first phase, so that list is bounded by the endpoint share.
# The limit does end the sizing phase that follows (marked + in the log) while setup is still missed, which walks
# every endpoint under the margin: on r43's first global-route repair it ran past 600 iterations, about 3.5 s each.
repair_timing -setup -setup_margin 0 -repair_tns 5 -max_passes 5 -max_iterations 400 -skip_buffer_removal -verbose
repair_timing -setup -setup_margin 40 -repair_tns 1 -max_passes 2 -max_iterations 150 -skip_buffer_removal -verbose
# Hold at SS, for the SRAM read paths (flow/cts_resetup.tcl)
repair_hold_off_gate_enables 1.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/4_3_congestion.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage 4_3_setup
report_hold_ss 4_3_setup
write_db $build/4_3_setup.odb
