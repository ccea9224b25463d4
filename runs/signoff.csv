name,figure,value
amo_bank,bench_latency_cycles,7
amo_bank,bench_retired_per_kcycle,1000
amo_bank,bench_sameline_per_kcycle,1000
amo_bank,bench_wake_cycles,6
amo_bank,cell_area_um2,3328.53
amo_bank,core_area_um2,14741.5
amo_bank,die_area_um2,17021.8
amo_bank,excepted_endpoints,0
amo_bank,exceptions,2
amo_bank,hold_slack_ns,0.009029
amo_bank,period_ns,1.25
amo_bank,power_mw,26.7951
amo_bank,setup_slack_ns,0.014402
amo_bank,synth_cells,15396
amo_bank,timed_endpoints,24066
amo_bank,wire_length_um,291112
amo_order,bench_latency_cycles,7
amo_order,bench_retired_per_kcycle,1000
amo_order,bench_sameline_per_kcycle,1000
amo_order,bench_wake_cycles,6
amo_order,cell_area_um2,1697.56
amo_order,core_area_um2,18103.5
amo_order,die_area_um2,18722.1
amo_order,excepted_endpoints,0
amo_order,exceptions,2
amo_order,hold_slack_ns,0.014029
amo_order,period_ns,1.25
amo_order,power_mw,32.076
amo_order,setup_slack_ns,0.070916
amo_order,synth_cells,5224
amo_order,timed_endpoints,11578
amo_order,wire_length_um,482481
amo_slice,bench_latency_cycles,7
amo_slice,bench_retired_per_kcycle,1000
amo_slice,bench_sameline_per_kcycle,1000
amo_slice,bench_wake_cycles,6
amo_slice,cell_area_um2,2960.26
amo_slice,core_area_um2,133837
amo_slice,die_area_um2,135566
amo_slice,excepted_endpoints,200
amo_slice,exceptions,14
amo_slice,hold_slack_ns,0.01013
amo_slice,max_delays_ns,11.25
amo_slice,period_ns,1.25
amo_slice,power_mw,157.368
amo_slice,setup_slack_ns,0.077019
amo_slice,synth_cells,9721
amo_slice,timed_endpoints,28280
amo_slice,wire_length_um,889204
amo_slice_rev2,bench_latency_cycles,7
amo_slice_rev2,bench_retired_per_kcycle,1000
amo_slice_rev2,bench_sameline_per_kcycle,1000
amo_slice_rev2,bench_wake_cycles,6
amo_slice_rev2,cell_area_um2,2952.54
amo_slice_rev2,core_area_um2,133837
amo_slice_rev2,die_area_um2,135566
amo_slice_rev2,excepted_endpoints,200
amo_slice_rev2,exceptions,14
amo_slice_rev2,hold_slack_ns,0.008956
amo_slice_rev2,max_delays_ns,11.25
amo_slice_rev2,period_ns,1.25
amo_slice_rev2,power_mw,156.768
amo_slice_rev2,setup_slack_ns,0.045847
amo_slice_rev2,synth_cells,9805
amo_slice_rev2,timed_endpoints,28284
amo_slice_rev2,wire_length_um,879444
