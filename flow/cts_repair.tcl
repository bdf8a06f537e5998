set input_db $::env(BUILD_DIR)/$::env(REPAIR_FROM).odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/report_corner.tcl

# HOLD REPAIR AFTER THE TREE
# This session loads the FF corner alone. With both corners loaded, the timer gave the register clock clk_reg the SS
# delays of the tree above its clock gate at FF as well, so that every path into a clk_reg register seemed to miss
# hold by up to 362 ps (sign-off times one corner at a time and sees no such miss). The stage runs twice: after the
# first setup repair and after the second (REPAIR_FROM and REPAIR_TO name the databases).
if {$corners ne "ff"} {
  utl::error FLW 40 "Hold is repaired with the FF corner alone; this session has $corners."
}
estimate_parasitics -placement
repair_hold
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage $::env(REPAIR_TO)
report_clock_skew >> $reports/$::env(REPAIR_TO).rpt
write_db $build/$::env(REPAIR_TO).odb
