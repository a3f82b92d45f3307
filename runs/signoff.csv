name,figure,value
dpc_site,bench_loop_latency_cycles,25
dpc_site,bench_re_interval_cycles,3
dpc_site,cell_area_um2,6094.29
dpc_site,core_area_um2,10014.8
dpc_site,die_area_um2,10255.8
dpc_site,excepted_endpoints,776
dpc_site,exceptions,30
dpc_site,hold_slack_ns,0.013147
dpc_site,max_delays_ns,13.4489
dpc_site,period_ns,0.888888
dpc_site,power_mw,16.1595
dpc_site,setup_slack_ns,0.020819
dpc_site,synth_cells,38234
dpc_site,timed_endpoints,27068
dpc_site,wire_length_um,162981
dpc_top,bench_combine_latency_cycles,14
dpc_top,bench_out_interval_cycles,12
dpc_top,cell_area_um2,9169.07
dpc_top,core_area_um2,120666
dpc_top,die_area_um2,124741
dpc_top,excepted_endpoints,264
dpc_top,exceptions,22
dpc_top,hold_slack_ns,0.01509
dpc_top,max_delays_ns,13.4489
dpc_top,period_ns,0.888888
dpc_top,power_mw,161.508
dpc_top,setup_slack_ns,0.011058
dpc_top,synth_cells,36137
dpc_top,timed_endpoints,35168
dpc_top,wire_length_um,780891
