set input_db $::env(BUILD_DIR)/3_1_tree.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/report_corner.tcl

# SETUP REPAIR AFTER THE TREE
# This session loads the SS corner alone, which halved the time of a repair step to about two seconds; hold is repaired
# afterwards at FF alone (flow/cts_repair.tcl). Only the worst 5% of the failing endpoints are taken: on the tree of
# commit e92ec31 those 266 endpoints took about 500 steps and 20 minutes, from -280 to -68 ps.
if {$corners ne "ss"} {
  utl::error FLW 41 "Setup is repaired with the SS corner alone; this session has $corners."
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 5 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_2_setup
write_db $build/3_2_setup.odb
