# Repair of the last violations on the routed design

source [file join $::env(FLOW_DIR) load.tcl]
open_stage_corners 9_fill
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

set report_dir [file join $build_dir reports]
set rules [file join $platform_dir rcx_patterns.rules]

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $rules
report_stage 10_eco_before

set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]

# Repair only what fails, and reroute the nets that changed
if {$worst_setup < 0 || $worst_hold < $ECO_HOLD_MARGIN || $limits > 0} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup
  unset_dont_use [get_lib_cells */$HOLD_DELAY_CELLS]
  repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT
  set_dont_use [get_lib_cells */$HOLD_DELAY_CELLS]
  detailed_placement
  global_route -end_incremental
  detailed_route -droute_end_iter $ROUTE_END_ITERATION \
    -output_drc [file join $report_dir eco_drc.rpt] -verbose 1
  filler_placement $FILL_CELLS
  global_connect
  check_placement -verbose
  extract_parasitics -for_timing -ext_model_file $rules
} else {
  puts "nothing to repair"
}

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > [file join $report_dir eco_setup_paths.rpt]
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > [file join $report_dir eco_hold_paths.rpt]
report_stage 10_eco
save_stage 10_eco
