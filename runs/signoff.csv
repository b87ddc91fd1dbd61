name,figure,value
ioc,bench_inbound_lines_per_kcycle,1000
ioc,bench_outbound_lines_per_kcycle,1000
ioc,bench_unaligned_lines_per_kcycle,929
ioc,cell_area_um2,9073.69
ioc,core_area_um2,29942
ioc,die_area_um2,31080.8
ioc,excepted_endpoints,1290
ioc,exceptions,43
ioc,hold_slack_ns,0.010004
ioc,max_delays_ns,14.176
ioc,period_ns,1.176
ioc,power_mw,250.471
ioc,setup_slack_ns,0.003137
ioc,synth_cells,47229
ioc,timed_endpoints,77478
ioc,wire_length_um,609487
