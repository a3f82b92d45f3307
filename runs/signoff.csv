name,figure,value
dpc_site,bench_loop_latency_cycles,25
dpc_site,bench_re_interval_cycles,3
dpc_site,cell_area_um2,5928.62
dpc_site,core_area_um2,8942.26
dpc_site,die_area_um2,9172.98
dpc_site,excepted_endpoints,776
dpc_site,exceptions,30
dpc_site,hold_slack_ns,0.010053
dpc_site,max_delays_ns,13.3933
dpc_site,period_ns,0.833333
dpc_site,power_mw,10.3228
dpc_site,setup_slack_ns,0.019747
dpc_site,synth_cells,32634
dpc_site,timed_endpoints,27268
dpc_site,wire_length_um,151141
dpc_top,bench_combine_latency_cycles,14
dpc_top,bench_out_interval_cycles,12
dpc_top,cell_area_um2,10215.3
dpc_top,core_area_um2,112422
dpc_top,die_area_um2,116358
dpc_top,excepted_endpoints,264
dpc_top,exceptions,22
dpc_top,hold_slack_ns,0.014996
dpc_top,max_delays_ns,13.3933
dpc_top,period_ns,0.833333
dpc_top,power_mw,101.719
dpc_top,setup_slack_ns,0.025489
dpc_top,synth_cells,41876
dpc_top,timed_endpoints,38754
dpc_top,wire_length_um,756896
