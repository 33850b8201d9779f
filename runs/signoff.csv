name,figure,value
fsst_engine,bench_codes_per_cycle,3.991
fsst_engine,bench_flag_latency_max_cycles,9
fsst_engine,cell_area_um2,10976.6
fsst_engine,core_area_um2,39461.5
fsst_engine,die_area_um2,41233.5
fsst_engine,excepted_endpoints,840
fsst_engine,exceptions,16
fsst_engine,hold_slack_ns,-0.00637
fsst_engine,max_delays_ns,10.8696
fsst_engine,period_ns,0.8696
fsst_engine,power_mw,103.177
fsst_engine,setup_slack_ns,0.016812
fsst_engine,synth_cells,62894
fsst_engine,timed_endpoints,45910
fsst_engine,wire_length_um,533164
