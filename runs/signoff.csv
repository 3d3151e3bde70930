name,figure,value
kazbek_sru_1250,bench_cycles,3689
kazbek_sru_1250,bench_rate_pct,100.83
kazbek_sru_1250,cell_area_um2,7566.13
kazbek_sru_1250,cell_power_mw,24.2669
kazbek_sru_1250,core_area_um2,25632.8
kazbek_sru_1250,die_area_um2,25807.3
kazbek_sru_1250,excepted_endpoints,13
kazbek_sru_1250,exceptions,9
kazbek_sru_1250,hold_slack_ns,0.010182
kazbek_sru_1250,max_delays_ns,10.8
kazbek_sru_1250,period_ns,0.8
kazbek_sru_1250,power_mw,52.488
kazbek_sru_1250,setup_slack_ns,0.100511
kazbek_sru_1250,synth_cells,39847
kazbek_sru_1250,timed_endpoints,41074
kazbek_sru_1250,wire_length_um,413550
kazbek_sru_1250c,bench_cycles,3689
kazbek_sru_1250c,bench_rate_pct,100.83
kazbek_sru_1250c,cell_area_um2,7651.44
kazbek_sru_1250c,cell_power_mw,24.7347
kazbek_sru_1250c,core_area_um2,20465.9
kazbek_sru_1250c,die_area_um2,20622
kazbek_sru_1250c,excepted_endpoints,13
kazbek_sru_1250c,exceptions,9
kazbek_sru_1250c,hold_slack_ns,0.013112
kazbek_sru_1250c,max_delays_ns,10.8
kazbek_sru_1250c,period_ns,0.8
kazbek_sru_1250c,power_mw,52.929
kazbek_sru_1250c,setup_slack_ns,0.093364
kazbek_sru_1250c,synth_cells,39793
kazbek_sru_1250c,timed_endpoints,41074
kazbek_sru_1250c,wire_length_um,397225
kazbek_sru_h,bench_cycles,3689
kazbek_sru_h,bench_rate_pct,100.83
kazbek_sru_h,cell_area_um2,7597.55
kazbek_sru_h,cell_power_mw,24.393
kazbek_sru_h,core_area_um2,17715.3
kazbek_sru_h,die_area_um2,17860.6
kazbek_sru_h,excepted_endpoints,14
kazbek_sru_h,exceptions,9
kazbek_sru_h,hold_slack_ns,0.012405
kazbek_sru_h,max_delays_ns,10.8
kazbek_sru_h,period_ns,0.8
kazbek_sru_h,power_mw,52.5523
kazbek_sru_h,setup_slack_ns,0.082493
kazbek_sru_h,synth_cells,39916
kazbek_sru_h,timed_endpoints,40982
kazbek_sru_h,wire_length_um,381923
kazbek_sru_h-4_1,bench_cycles,3689
kazbek_sru_h-4_1,bench_rate_pct,100.83
kazbek_sru_h-4_1,cell_area_um2,7597.55
kazbek_sru_h-4_1,cell_power_mw,24.3995
kazbek_sru_h-4_1,core_area_um2,17715.3
kazbek_sru_h-4_1,die_area_um2,17860.6
kazbek_sru_h-4_1,excepted_endpoints,14
kazbek_sru_h-4_1,exceptions,9
kazbek_sru_h-4_1,hold_slack_ns,0.012405
kazbek_sru_h-4_1,max_delays_ns,10.8
kazbek_sru_h-4_1,period_ns,0.8
kazbek_sru_h-4_1,power_mw,52.5588
kazbek_sru_h-4_1,setup_slack_ns,0.082493
kazbek_sru_h-4_1,synth_cells,40000
kazbek_sru_h-4_1,timed_endpoints,40990
kazbek_sru_h-4_1,wire_length_um,382546
