set input_db $::env(BUILD_DIR)/4_1_groute.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/report_corner.tcl
source flow/gate_enables.tcl

# HOLD REPAIR ON GLOBAL ROUTES
# Hold was repaired after the tree on placement parasitics, where it read +15.0 ps at FF; on the routed block of r16
# sign-off read -45.6 ps at FF over 414 endpoints. The capture clock of the worst path (u_stash.data[930]) arrived
# 308 ps after the clock port on placement parasitics, 357 ps on global routes and 372 ps once extracted, and hold
# on global routes read -39.7 ps: the global routes show most of the loss, so hold is repaired once more here. The
# session loads the FF corner alone, for the reason given in flow/cts_repair.tcl.
if {$corners ne "ff"} {
  utl::error FLW 60 "Hold is repaired with the FF corner alone; this session has $corners."
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.0
if {![grt::have_routes]} {
  utl::error FLW 61 "4_1_groute.odb has no global route guides."
}
estimate_parasitics -global_routing
report_stage 4_2_hold_before

# SLEW AT FF
# Slew was repaired on global routes at SS alone, and on r18 72 pins stood over the 320 ps limit at FF once extracted
# (29 at SS), worst 341 ps on the scan enable pins of u_bank1.valid_q. The same margins as at SS.
repair_design -slew_margin 35 -cap_margin 10

# As in flow/cts_repair.tcl: late data delays are scaled by the ratio of SS to FF delays, so that no delay cell makes a
# path miss setup as judged at SS, while hold keeps the SDC's derates
set ss_ratio 2.0
set_timing_derate -late -data -cell_delay $ss_ratio
set_timing_derate -late -data -cell_delay [expr {$ss_ratio * 1.10 / 1.05}] [get_lib_cells */fakeram*]
repair_hold_off_gate_enables
set_timing_derate -late -data -cell_delay 1.05
set_timing_derate -late -data -cell_delay 1.10 [get_lib_cells */fakeram*]

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/4_2_congestion.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage 4_2_hold
write_db $build/4_2_hold.odb
