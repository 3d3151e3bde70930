name,figure,value
kazbek_sru_1250,bench_cycles,3689
kazbek_sru_1250,bench_rate_pct,100.83
kazbek_sru_1250,cell_area_um2,7943.13
kazbek_sru_1250,core_area_um2,25632.8
kazbek_sru_1250,die_area_um2,25807.3
kazbek_sru_1250,excepted_endpoints,14
kazbek_sru_1250,exceptions,9
kazbek_sru_1250,hold_slack_ns,0.013386
kazbek_sru_1250,max_delays_ns,10.8
kazbek_sru_1250,period_ns,0.8
kazbek_sru_1250,power_mw,56.1855
kazbek_sru_1250,setup_slack_ns,0.064893
kazbek_sru_1250,synth_cells,43086
kazbek_sru_1250,timed_endpoints,41072
kazbek_sru_1250,wire_length_um,439753
