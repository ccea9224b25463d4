# Global and detailed route

source [file join $::env(FLOW_DIR) load.tcl]
source [file join $::env(FLOW_DIR) hold_repair.tcl]
open_stage_corners 7_cts
set_dont_use $DONT_USE_CELLS
set clock_layers [expr {[info exists CLOCK_TRUNK_LAYERS] ? [list -clock $CLOCK_TRUNK_LAYERS] : {}}]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER {*}$clock_layers

set report_dir [file join $build_dir reports]
set congestion_report [file join $report_dir route_congestion.rpt]

# Route globally, with the clock nets this time. A route that leaves gcell
# edges short of tracks stops the stage, after its congestion report and
# checkpoint are written for a look.
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTE_LAYER_ADJUSTMENT
set timing_driven [expr {[info exists ROUTE_CRITICAL_NETS] ? [list -critical_nets_percentage $ROUTE_CRITICAL_NETS] : {}}]
if {[catch {global_route -verbose {*}$timing_driven -congestion_report_file $congestion_report} message]} {
  global_route -allow_congestion -verbose {*}$timing_driven -congestion_report_file $congestion_report
  save_stage 8_global_route
  error "global route left gcell edges short of tracks ($message), see $congestion_report"
}

# Repair with the routed wires, then legalize and reroute what moved
estimate_parasitics -global_routing
read_partition_budgets
report_stage 8_global_route_first
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

repair_timing -setup -setup_margin $SETUP_MARGIN
if {![info exists ROUTE_HOLD_REPAIR] || $ROUTE_HOLD_REPAIR} {
  repair_hold_keeping_ports $HOLD_MARGIN
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > [file join $report_dir route_setup_paths.rpt]
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > [file join $report_dir route_hold_paths.rpt]
report_stage 8_global_route
save_stage 8_global_route

# Route in detail only a nearly met global route
set worst [sta::worst_slack -max -scene slow]
puts [format "global route: no gcell edge short of tracks, worst setup %.1f ps" $worst]
if {$worst < $ROUTE_START_SLACK} {
  error "global route not fit for detailed routing: worst setup $worst ps"
}
detailed_route -droute_end_iter $ROUTE_END_ITERATION \
  -output_drc [file join $report_dir route_drc.rpt] -verbose 1

save_stage 8_route
