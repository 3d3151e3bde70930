name,figure,value
kazbek_sru_1250,cell_area_um2,7566.13
kazbek_sru_1250,core_area_um2,25632.8
kazbek_sru_1250,die_area_um2,25807.3
kazbek_sru_1250,excepted_endpoints,13
kazbek_sru_1250,exceptions,9
kazbek_sru_1250,hold_slack_ns,0.010182
kazbek_sru_1250,max_delays_ns,10.8
kazbek_sru_1250,period_ns,0.8
kazbek_sru_1250,setup_slack_ns,0.100511
kazbek_sru_1250,synth_cells,39847
kazbek_sru_1250,timed_endpoints,41074
kazbek_sru_1250,wire_length_um,413550
kazbek_sru_1250_standin,bench_cycles,3689
kazbek_sru_1250_standin,bench_rate_pct,100.83
kazbek_sru_1250_standin,cell_area_um2,7691.27
kazbek_sru_1250_standin,cell_power_mw,24.8362
kazbek_sru_1250_standin,core_area_um2,25632.8
kazbek_sru_1250_standin,die_area_um2,25807.3
kazbek_sru_1250_standin,excepted_endpoints,14
kazbek_sru_1250_standin,exceptions,9
kazbek_sru_1250_standin,hold_slack_ns,0.011867
kazbek_sru_1250_standin,max_delays_ns,10.8
kazbek_sru_1250_standin,period_ns,0.8
kazbek_sru_1250_standin,power_mw,53.0538
kazbek_sru_1250_standin,setup_slack_ns,0.072101
kazbek_sru_1250_standin,synth_cells,40132
kazbek_sru_1250_standin,timed_endpoints,41074
kazbek_sru_1250_standin,wire_length_um,417056
