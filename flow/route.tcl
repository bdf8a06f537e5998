set input_db $::env(BUILD_DIR)/4_1_groute.odb
set ::clock_tree_built 1
source flow/setup.tcl

# DETAILED ROUTE
# The router's passes are capped at 6 of its 64, so that a run with the overflow left from global routing ends in
# bounded time: in r13 a pass took 12 to 19 minutes at 11 threads, and passes 4 and 5 cut the violations only from
# 6,312 to 5,477, so the passes up to 40 would have taken about eight hours for what the global route leaves anyway.
# What is left is counted in the report below and by sign-off.
# Signals stay on M2 to M7, as in global routing; M1 serves pin access alone.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/4_route_drc.rpt -verbose 1 -droute_end_iter 6 -drc_report_iter_step 2

# ANTENNAS AFTER DETAILED ROUTING
# Diodes went in at global routing. Where the detailed routes still break the ratio, one more round puts diodes in and
# routes again, in 2 passes at most (bounded as above); what is left stands in the report.
if {[check_antennas -report_file $reports/4_antennas_first.rpt] > 0 && [repair_antennas -ratio_margin 10]} {
  detailed_route -output_drc $reports/4_route_drc.rpt -verbose 1 -droute_end_iter 2
}
check_antennas -report_file $reports/4_antennas.rpt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/4_route.spef
read_spef -corner ss $build/4_route.spef
read_spef -corner ff $build/4_route.spef
report_stage 4_route
write_db $build/4_route.odb
