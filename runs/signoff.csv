name,figure,value
celestite_gsu,bench_cycles,2000
celestite_gsu,bench_gather_issue_cycles,16
celestite_gsu,bench_idle_end_ns,1797.5
celestite_gsu,bench_idle_start_ns,1297.5
celestite_gsu,bench_miss_fill_cycles,40
celestite_gsu,bench_miss_gather_cycles,17.5
celestite_gsu,bench_miss_share_pct,10
celestite_gsu,bench_partial_end_ns,1973.8
celestite_gsu,bench_partial_start_ns,154.4
celestite_gsu,bench_store_gap_cycles,6
celestite_gsu,bench_wb_latency_cycles,4
celestite_gsu,bench_workload_end_ns,3097.5
celestite_gsu,bench_workload_start_ns,597.5
celestite_gsu,bench_writeback_wait_cycles,65
celestite_gsu,cell_area_um2,10518
celestite_gsu,core_area_um2,19209.7
celestite_gsu,die_area_um2,20450.1
celestite_gsu,excepted_endpoints,6256
celestite_gsu,exceptions,18
celestite_gsu,hold_slack_ns,0.008076
celestite_gsu,max_delays_ns,11.25
celestite_gsu,period_ns,1.25
celestite_gsu,power_mw,37.8342
celestite_gsu,setup_slack_ns,0.055914
celestite_gsu,synth_cells,54306
celestite_gsu,timed_endpoints,60413
celestite_gsu,wire_length_um,576546
