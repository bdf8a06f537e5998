# Global-route probe: a few congestion iterations on a placed database, to judge a floorplan or placement change
set input_db $::env(PROBE_DB)
set ::clock_tree_built [expr {[string match *3_* [file tail $::env(PROBE_DB)]]}]
source flow/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.0
global_route -congestion_report_file $::env(PROBE_OUT)/congestion.rpt -verbose -allow_congestion \
  -congestion_iterations $::env(PROBE_ITER)
