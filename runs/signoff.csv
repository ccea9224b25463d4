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
amo_order,cell_area_um2,1758.63
amo_order,core_area_um2,18103.5
amo_order,die_area_um2,18722.1
amo_order,excepted_endpoints,0
amo_order,exceptions,2
amo_order,hold_slack_ns,0.013192
amo_order,period_ns,1.25
amo_order,power_mw,33.3091
amo_order,setup_slack_ns,0.052504
amo_order,synth_cells,7137
amo_order,timed_endpoints,11570
amo_order,wire_length_um,502722
amo_slice,bench_latency_cycles,7
amo_slice,bench_retired_per_kcycle,1000
amo_slice,bench_sameline_per_kcycle,1000
amo_slice,bench_wake_cycles,6
amo_slice,cell_area_um2,3051.3
amo_slice,core_area_um2,133837
amo_slice,die_area_um2,135566
amo_slice,excepted_endpoints,324
amo_slice,exceptions,14
amo_slice,hold_slack_ns,0.011668
amo_slice,max_delays_ns,11.25
amo_slice,period_ns,1.25
amo_slice,power_mw,160.065
amo_slice,setup_slack_ns,0.092986
amo_slice,synth_cells,12120
amo_slice,timed_endpoints,28252
amo_slice,wire_length_um,886586
amo_slice_rev2,bench_latency_cycles,7
amo_slice_rev2,bench_retired_per_kcycle,1000
amo_slice_rev2,bench_sameline_per_kcycle,1000
amo_slice_rev2,bench_wake_cycles,6
amo_slice_rev2,cell_area_um2,3051.3
amo_slice_rev2,core_area_um2,133837
amo_slice_rev2,die_area_um2,135566
amo_slice_rev2,excepted_endpoints,324
amo_slice_rev2,exceptions,14
amo_slice_rev2,hold_slack_ns,0.011812
amo_slice_rev2,max_delays_ns,11.25
amo_slice_rev2,period_ns,1.25
amo_slice_rev2,power_mw,160.125
amo_slice_rev2,setup_slack_ns,0.093997
amo_slice_rev2,synth_cells,12090
amo_slice_rev2,timed_endpoints,28254
amo_slice_rev2,wire_length_um,887425
