name,figure,value
orc_cache,bench_cycles,5406
orc_cache,bench_cycles_per_header,2
orc_cache,bench_latency_cycles,9
orc_cache,bench_sustained_end_ns,5508.4
orc_cache,bench_sustained_start_ns,804.4
orc_cache,cell_area_um2,4572.87
orc_cache,core_area_um2,44425.8
orc_cache,die_area_um2,46376.1
orc_cache,excepted_endpoints,11302
orc_cache,exceptions,13
orc_cache,hold_slack_ns,0.005308
orc_cache,max_delays_ns,1.176
orc_cache,period_ns,1.176
orc_cache,power_mw,144.083
orc_cache,setup_slack_ns,-1.58581
orc_cache,synth_cells,22634
orc_cache,timed_endpoints,33071
orc_cache,wire_length_um,417079
orc_cache_eco,bench_cycles,5406
orc_cache_eco,bench_cycles_per_header,2
orc_cache_eco,bench_latency_cycles,9
orc_cache_eco,bench_sustained_end_ns,5508.4
orc_cache_eco,bench_sustained_start_ns,804.4
orc_cache_eco,cell_area_um2,4745.15
orc_cache_eco,core_area_um2,44425.8
orc_cache_eco,die_area_um2,46376.1
orc_cache_eco,excepted_endpoints,11302
orc_cache_eco,exceptions,13
orc_cache_eco,hold_slack_ns,0.003383
orc_cache_eco,max_delays_ns,1.176
orc_cache_eco,period_ns,1.176
orc_cache_eco,power_mw,144.352
orc_cache_eco,setup_slack_ns,-1.60562
orc_cache_eco,synth_cells,22634
orc_cache_eco,timed_endpoints,33071
orc_cache_eco,wire_length_um,420807
orc_cache_eco2,bench_cycles,5406
orc_cache_eco2,bench_cycles_per_header,2
orc_cache_eco2,bench_latency_cycles,9
orc_cache_eco2,bench_sustained_end_ns,5508.4
orc_cache_eco2,bench_sustained_start_ns,804.4
orc_cache_eco2,cell_area_um2,4812.73
orc_cache_eco2,core_area_um2,44425.8
orc_cache_eco2,die_area_um2,46376.1
orc_cache_eco2,excepted_endpoints,11318
orc_cache_eco2,exceptions,13
orc_cache_eco2,hold_slack_ns,0.003476
orc_cache_eco2,max_delays_ns,1.176
orc_cache_eco2,period_ns,1.176
orc_cache_eco2,power_mw,144.482
orc_cache_eco2,setup_slack_ns,-1.61121
orc_cache_eco2,synth_cells,25422
orc_cache_eco2,timed_endpoints,33111
orc_cache_eco2,wire_length_um,439202
orc_cache_s6,bench_cycles,5389
orc_cache_s6,bench_cycles_per_header,2
orc_cache_s6,bench_latency_cycles,9
orc_cache_s6,bench_sustained_end_ns,5508.4
orc_cache_s6,bench_sustained_start_ns,804.4
orc_cache_s6,cell_area_um2,4136.86
orc_cache_s6,core_area_um2,38220.6
orc_cache_s6,die_area_um2,40030.8
orc_cache_s6,excepted_endpoints,10108
orc_cache_s6,exceptions,13
orc_cache_s6,hold_slack_ns,0.00501
orc_cache_s6,max_delays_ns,1.176
orc_cache_s6,period_ns,1.176
orc_cache_s6,power_mw,118.491
orc_cache_s6,setup_slack_ns,-1.54635
orc_cache_s6,synth_cells,21839
orc_cache_s6,timed_endpoints,28802
orc_cache_s6,wire_length_um,344514
orc_cache_s6_1ghz,bench_cycles,5413
orc_cache_s6_1ghz,bench_cycles_per_header,2
orc_cache_s6_1ghz,bench_latency_cycles,9
orc_cache_s6_1ghz,bench_sustained_end_ns,4698
orc_cache_s6_1ghz,bench_sustained_start_ns,698
orc_cache_s6_1ghz,cell_area_um2,4177.64
orc_cache_s6_1ghz,core_area_um2,38220.6
orc_cache_s6_1ghz,die_area_um2,40030.8
orc_cache_s6_1ghz,excepted_endpoints,10114
orc_cache_s6_1ghz,exceptions,13
orc_cache_s6_1ghz,hold_slack_ns,0.005288
orc_cache_s6_1ghz,max_delays_ns,1
orc_cache_s6_1ghz,period_ns,1
orc_cache_s6_1ghz,power_mw,139
orc_cache_s6_1ghz,setup_slack_ns,-1.71082
orc_cache_s6_1ghz,synth_cells,21788
orc_cache_s6_1ghz,timed_endpoints,28807
orc_cache_s6_1ghz,wire_length_um,349884
orc_cache_s6_eco,bench_cycles,5389
orc_cache_s6_eco,bench_cycles_per_header,2
orc_cache_s6_eco,bench_latency_cycles,9
orc_cache_s6_eco,bench_sustained_end_ns,5508.4
orc_cache_s6_eco,bench_sustained_start_ns,804.4
orc_cache_s6_eco,cell_area_um2,4136.86
orc_cache_s6_eco,core_area_um2,38220.6
orc_cache_s6_eco,die_area_um2,40030.8
orc_cache_s6_eco,excepted_endpoints,10108
orc_cache_s6_eco,exceptions,13
orc_cache_s6_eco,hold_slack_ns,0.005017
orc_cache_s6_eco,max_delays_ns,1.176
orc_cache_s6_eco,period_ns,1.176
orc_cache_s6_eco,power_mw,118.491
orc_cache_s6_eco,setup_slack_ns,-1.5459
orc_cache_s6_eco,synth_cells,21788
orc_cache_s6_eco,timed_endpoints,28804
orc_cache_s6_eco,wire_length_um,344572
