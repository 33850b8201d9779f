name,figure,value
fsst_engine,bench_codes_per_cycle,2.994
fsst_engine,bench_flag_latency_max_cycles,9
fsst_engine,cell_area_um2,9235.67
fsst_engine,core_area_um2,34618.8
fsst_engine,die_area_um2,36279.7
fsst_engine,excepted_endpoints,840
fsst_engine,exceptions,16
fsst_engine,hold_slack_ns,0.001234
fsst_engine,max_delays_ns,10.8696
fsst_engine,period_ns,0.8696
fsst_engine,power_mw,91.1829
fsst_engine,setup_slack_ns,0.013816
fsst_engine,synth_cells,54278
fsst_engine,timed_endpoints,43636
fsst_engine,wire_length_um,471510
fsst_engine_eco,bench_codes_per_cycle,2.994
fsst_engine_eco,bench_flag_latency_max_cycles,9
fsst_engine_eco,cell_area_um2,9235.6
fsst_engine_eco,core_area_um2,34618.8
fsst_engine_eco,die_area_um2,36279.7
fsst_engine_eco,excepted_endpoints,840
fsst_engine_eco,exceptions,16
fsst_engine_eco,hold_slack_ns,0.001241
fsst_engine_eco,max_delays_ns,10.8333
fsst_engine_eco,period_ns,0.8333
fsst_engine_eco,power_mw,94.0917
fsst_engine_eco,setup_slack_ns,0.006127
fsst_engine_eco,synth_cells,54278
fsst_engine_eco,timed_endpoints,43636
fsst_engine_eco,touched_cells_pct,0.0331351
fsst_engine_eco,wire_length_um,471546
