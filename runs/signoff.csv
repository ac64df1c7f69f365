name,figure,value
bac_slice,bench_cycles,5864
bac_slice,bench_decisions_per_cycle,2.429
bac_slice,bench_dequeues_per_cycle,2.378
bac_slice,bench_full_end_ns,3832.8
bac_slice,bench_full_start_ns,1162.8
bac_slice,bench_idle_end_ns,5219.4
bac_slice,bench_idle_start_ns,3884.4
bac_slice,bench_latency_cycles_max,12
bac_slice,bench_latency_cycles_min,11
bac_slice,cell_area_um2,1298.23
bac_slice,core_area_um2,6838.02
bac_slice,die_area_um2,6979.74
bac_slice,excepted_endpoints,0
bac_slice,exceptions,2
bac_slice,hold_slack_ns,0.007763
bac_slice,period_ns,0.889
bac_slice,power_mw,60.1951
bac_slice,setup_slack_ns,0.008424
bac_slice,synth_cells,8342
bac_slice,timed_endpoints,5190
bac_slice,wire_length_um,118687
bac_top,bench_cycles,5864
bac_top,bench_decisions_per_cycle,2.429
bac_top,bench_dequeues_per_cycle,2.378
bac_top,bench_full_end_ns,3832.8
bac_top,bench_full_start_ns,1162.8
bac_top,bench_idle_end_ns,5219.4
bac_top,bench_idle_start_ns,3884.4
bac_top,bench_latency_cycles_max,12
bac_top,bench_latency_cycles_min,11
bac_top,cell_area_um2,3974.01
bac_top,core_area_um2,39230.2
bac_top,die_area_um2,40111.6
bac_top,excepted_endpoints,0
bac_top,exceptions,2
bac_top,hold_slack_ns,0.005454
bac_top,period_ns,0.889
bac_top,power_mw,268.441
bac_top,setup_slack_ns,0.01475
bac_top,synth_cells,24333
bac_top,timed_endpoints,15696
bac_top,wire_length_um,273478
bac_top_eco,bench_cycles,5864
bac_top_eco,bench_decisions_per_cycle,2.429
bac_top_eco,bench_dequeues_per_cycle,2.378
bac_top_eco,bench_full_end_ns,3832.8
bac_top_eco,bench_full_start_ns,1162.8
bac_top_eco,bench_idle_end_ns,5219.4
bac_top_eco,bench_idle_start_ns,3884.4
bac_top_eco,bench_latency_cycles_max,12
bac_top_eco,bench_latency_cycles_min,11
bac_top_eco,cell_area_um2,4002.4
bac_top_eco,core_area_um2,39230.2
bac_top_eco,die_area_um2,40111.6
bac_top_eco,excepted_endpoints,0
bac_top_eco,exceptions,2
bac_top_eco,hold_slack_ns,0.005459
bac_top_eco,period_ns,0.889
bac_top_eco,power_mw,268.458
bac_top_eco,setup_slack_ns,0.011471
bac_top_eco,synth_cells,23997
bac_top_eco,timed_endpoints,15696
bac_top_eco,wire_length_um,277131
