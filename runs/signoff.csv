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
ioc_compact,bench_inbound_lines_per_kcycle,1000
ioc_compact,bench_outbound_lines_per_kcycle,1000
ioc_compact,bench_unaligned_lines_per_kcycle,929
ioc_compact,cell_area_um2,8997.38
ioc_compact,core_area_um2,26868
ioc_compact,die_area_um2,27947.5
ioc_compact,die_aspect,1.2491
ioc_compact,excepted_endpoints,1422
ioc_compact,exceptions,43
ioc_compact,hold_slack_ns,0.011443
ioc_compact,max_delays_ns,14.176
ioc_compact,period_ns,1.176
ioc_compact,power_mw,250.735
ioc_compact,setup_slack_ns,0.01401
ioc_compact,synth_cells,47695
ioc_compact,timed_endpoints,78489
ioc_compact,wire_length_um,627782
ioc_eco1,bench_inbound_lines_per_kcycle,1000
ioc_eco1,bench_outbound_lines_per_kcycle,1000
ioc_eco1,bench_unaligned_lines_per_kcycle,929
ioc_eco1,cell_area_um2,8927.95
ioc_eco1,core_area_um2,29942
ioc_eco1,die_area_um2,31080.8
ioc_eco1,excepted_endpoints,1422
ioc_eco1,exceptions,43
ioc_eco1,hold_slack_ns,0.006727
ioc_eco1,max_delays_ns,14.176
ioc_eco1,period_ns,1.176
ioc_eco1,power_mw,250.505
ioc_eco1,setup_slack_ns,0.02454
ioc_eco1,synth_cells,47695
ioc_eco1,timed_endpoints,78225
ioc_eco1,wire_length_um,638726
ioc_eco2,bench_inbound_lines_per_kcycle,1000
ioc_eco2,bench_outbound_lines_per_kcycle,1000
ioc_eco2,bench_unaligned_lines_per_kcycle,929
ioc_eco2,cell_area_um2,8997.38
ioc_eco2,core_area_um2,26868
ioc_eco2,die_area_um2,27947.5
ioc_eco2,die_aspect,1.2491
ioc_eco2,excepted_endpoints,1422
ioc_eco2,exceptions,43
ioc_eco2,hold_slack_ns,0.011443
ioc_eco2,max_delays_ns,14.176
ioc_eco2,period_ns,1.176
ioc_eco2,power_mw,250.735
ioc_eco2,setup_slack_ns,0.014011
ioc_eco2,synth_cells,47866
ioc_eco2,timed_endpoints,78483
ioc_eco2,wire_length_um,627769
ioc_fast,bench_inbound_lines_per_kcycle,1000
ioc_fast,bench_outbound_lines_per_kcycle,1000
ioc_fast,bench_unaligned_lines_per_kcycle,981
ioc_fast,cell_area_um2,9521.34
ioc_fast,core_area_um2,26868
ioc_fast,die_area_um2,27947.5
ioc_fast,die_aspect,1.2491
ioc_fast,excepted_endpoints,1482
ioc_fast,exceptions,43
ioc_fast,hold_slack_ns,0.01024
ioc_fast,max_delays_ns,13
ioc_fast,period_ns,1
ioc_fast,power_mw,263.567
ioc_fast,setup_slack_ns,0.020242
ioc_fast,synth_cells,51201
ioc_fast,timed_endpoints,79827
ioc_fast,wire_length_um,682530
