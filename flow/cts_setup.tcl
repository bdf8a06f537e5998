set input_db $::env(BUILD_DIR)/3_1_tree.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/report_corner.tcl

# SETUP REPAIR AFTER THE TREE
# This session loads the SS corner alone: a repair step took about a second, against about four with both corners
# loaded. Only the worst 5% of the failing endpoints are taken: on the slice-paired tree of commit d302be4 that took 25
# minutes, from -232.9 ps / -139.9 ns to -2.2 ps / -2.2 ps, since the worst paths share their logic with most others.
# Hold is repaired next at FF alone (flow/cts_repair.tcl), then setup again (flow/cts_resetup.tcl) and hold again.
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
