name,figure,value
kazbek_sru,bench_cycles,3689
kazbek_sru,bench_rate_pct,100.83
kazbek_sru,cell_area_um2,7635.02
kazbek_sru,core_area_um2,25632.8
kazbek_sru,die_area_um2,25807.3
kazbek_sru,excepted_endpoints,13
kazbek_sru,exceptions,9
kazbek_sru,hold_slack_ns,0.010679
kazbek_sru,max_delays_ns,10.909
kazbek_sru,period_ns,0.909
kazbek_sru,power_mw,49.1453
kazbek_sru,setup_slack_ns,0.052321
kazbek_sru,synth_cells,41467
kazbek_sru,timed_endpoints,40970
kazbek_sru,wire_length_um,412520
