name,figure,value
ioc,bench_inbound_lines_per_kcycle,1000
ioc,bench_outbound_lines_per_kcycle,1000
ioc,bench_unaligned_lines_per_kcycle,929
ioc,cell_area_um2,8835.65
ioc,core_area_um2,29942
ioc,die_area_um2,31080.8
ioc,excepted_endpoints,1290
ioc,exceptions,43
ioc,hold_slack_ns,0.010989
ioc,max_delays_ns,14.176
ioc,period_ns,1.176
ioc,power_mw,250.426
ioc,setup_slack_ns,0.026707
ioc,synth_cells,47229
ioc,timed_endpoints,77478
ioc,wire_length_um,633421
