# Global route

source [file join $::env(FLOW_DIR) load.tcl]
open_stage 6_detail_place
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

set report_dir [file join $build_dir reports]
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER 0.25
# Leave the unbuffered clock nets out, since the clock tree is not built yet
global_route -allow_congestion -verbose -skip_large_fanout_nets $ROUTE_FANOUT_LIMIT \
  -congestion_report_file [file join $report_dir congestion.rpt] \
  -guide_file [file join $build_dir 7_global_route.guide]

# Time with the routed wires
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -digits 1 > [file join $report_dir route_paths.rpt]
set summary [open [file join $report_dir route.rpt] w]
puts $summary [format "worst_setup_ps      %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps              %.1f" [sta::total_negative_slack -max]]
puts $summary "failing_endpoints   [sta::endpoint_violation_count max]"
close $summary

save_stage 7_global_route
