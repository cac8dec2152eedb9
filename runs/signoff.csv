name,figure,value
frp_partition,bench_dump_cycles,6144
frp_partition,bench_dump_macro_reads,6144
frp_partition,bench_mbist_cycles,2783
frp_partition,bench_pair_cycles,7.961
frp_partition,bench_steady_end_ns,29989.3
frp_partition,bench_steady_macro_reads,22176
frp_partition,bench_steady_macro_writes,22176
frp_partition,bench_steady_pairs,231
frp_partition,bench_steady_start_ns,18069.7
frp_partition,cell_area_um2,420946
frp_partition,core_area_um2,1.55249e+06
frp_partition,die_area_um2,1.57169e+06
frp_partition,excepted_endpoints,15798
frp_partition,exceptions,16
frp_partition,hold_slack_ns,0.048334
frp_partition,max_delays_ns,7.6
frp_partition,period_ns,6.45
frp_partition,power_mw,73.9927
frp_partition,setup_slack_ns,0.437928
frp_partition,synth_cells,22607
frp_partition,timed_endpoints,35846
frp_partition,wire_length_um,1.6981e+06
frp_top,bench_dump_cycles,6144
frp_top,bench_dump_macro_reads,6144
frp_top,bench_mbist_cycles,2783
frp_top,bench_pair_cycles,7.961
frp_top,bench_steady_end_ns,29989.3
frp_top,bench_steady_macro_reads,22176
frp_top,bench_steady_macro_writes,22176
frp_top,bench_steady_pairs,231
frp_top,bench_steady_start_ns,18069.7
frp_top,cell_area_um2,485755
frp_top,core_area_um2,7.25533e+06
frp_top,die_area_um2,7.25533e+06
frp_top,excepted_endpoints,10774
frp_top,exceptions,24
frp_top,hold_slack_ns,0.051772
frp_top,max_delays_ns,8.5
frp_top,period_ns,6.45
frp_top,power_mw,308.82
frp_top,setup_slack_ns,0.205407
frp_top,synth_cells,21399
frp_top,timed_endpoints,45962
frp_top,wire_length_um,1.95108e+06
