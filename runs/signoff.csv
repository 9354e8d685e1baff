name,figure,value
marcy_syn,bench_ciphertext_cycles,1536
marcy_syn,cell_area_um2,711441
marcy_syn,core_area_um2,4.91735e+06
marcy_syn,die_area_um2,5.01591e+06
marcy_syn,excepted_endpoints,1042
marcy_syn,exceptions,14
marcy_syn,hold_slack_ns,0.106492
marcy_syn,max_delays_ns,8.7
marcy_syn,period_ns,8.7
marcy_syn,power_mw,94.1238
marcy_syn,setup_slack_ns,0.981473
marcy_syn,synth_cells,30281
marcy_syn,timed_endpoints,26492
marcy_syn,wire_length_um,3.56149e+06
