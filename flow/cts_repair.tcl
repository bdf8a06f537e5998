set input_db $::env(BUILD_DIR)/3_1_tree.odb
set ::clock_tree_built 1
source flow/setup.tcl

# TIMING REPAIR AFTER THE TREE
# Only the worst twentieth of the failing endpoints is taken. Each repair step took about four seconds on this block:
# the worst tenth took 660 steps in 20 minutes, and all 5,100 endpoints did not finish a pass in 40 minutes.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 5
repair_hold
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 3_cts
report_clock_skew >> $reports/3_cts.rpt
write_db $build/3_cts.odb
