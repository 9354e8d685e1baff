name,figure,value
marcy_syn,bench_ciphertext_cycles,1536
marcy_syn,cell_area_um2,711561
marcy_syn,core_area_um2,4.91735e+06
marcy_syn,die_area_um2,5.01591e+06
marcy_syn,excepted_endpoints,1042
marcy_syn,exceptions,14
marcy_syn,hold_slack_ns,0.108566
marcy_syn,max_delays_ns,8.7
marcy_syn,period_ns,8.7
marcy_syn,power_mw,94.133
marcy_syn,setup_slack_ns,0.93118
marcy_syn,synth_cells,30281
marcy_syn,timed_endpoints,26492
marcy_syn,wire_length_um,3.56233e+06
marcy_syn-b,bench_ciphertext_cycles,1536
marcy_syn-b,cell_area_um2,712344
marcy_syn-b,core_area_um2,4.91735e+06
marcy_syn-b,die_area_um2,5.01591e+06
marcy_syn-b,eco_changed_pct,0.135631
marcy_syn-b,excepted_endpoints,1042
marcy_syn-b,exceptions,14
marcy_syn-b,hold_slack_ns,0.108566
marcy_syn-b,max_delays_ns,8.7
marcy_syn-b,period_ns,8.7
marcy_syn-b,power_mw,94.127
marcy_syn-b,setup_slack_ns,0.93118
marcy_syn-b,synth_cells,30281
marcy_syn-b,timed_endpoints,26492
marcy_syn-b,wire_length_um,3.55633e+06
marcy_syn-c,bench_ciphertext_cycles,1536
marcy_syn-c,cell_area_um2,718564
marcy_syn-c,core_area_um2,4.91735e+06
marcy_syn-c,die_area_um2,5.01591e+06
marcy_syn-c,eco_changed_pct,1.11368
marcy_syn-c,excepted_endpoints,1052
marcy_syn-c,exceptions,14
marcy_syn-c,hold_slack_ns,0.075919
marcy_syn-c,max_delays_ns,8.7
marcy_syn-c,period_ns,8.7
marcy_syn-c,power_mw,94.1485
marcy_syn-c,setup_slack_ns,0.931078
marcy_syn-c,synth_cells,30274
marcy_syn-c,timed_endpoints,26499
marcy_syn-c,wire_length_um,3.56282e+06
marcy_syn-d,bench_ciphertext_cycles,1536
marcy_syn-d,cell_area_um2,718564
marcy_syn-d,core_area_um2,4.91735e+06
marcy_syn-d,die_area_um2,5.01591e+06
marcy_syn-d,excepted_endpoints,1052
marcy_syn-d,exceptions,14
marcy_syn-d,hold_slack_ns,0.075919
marcy_syn-d,max_delays_ns,8.7
marcy_syn-d,period_ns,8.7
marcy_syn-d,power_mw,94.1489
marcy_syn-d,setup_slack_ns,0.931078
marcy_syn-d,synth_cells,30322
marcy_syn-d,timed_endpoints,26499
marcy_syn-d,wire_length_um,3.5636e+06
marcy_syn_130,bench_ciphertext_cycles,1536
marcy_syn_130,cell_area_um2,723730
marcy_syn_130,core_area_um2,4.91735e+06
marcy_syn_130,die_area_um2,5.01591e+06
marcy_syn_130,excepted_endpoints,1052
marcy_syn_130,exceptions,14
marcy_syn_130,hold_slack_ns,0.10832
marcy_syn_130,max_delays_ns,7.69
marcy_syn_130,period_ns,7.69
marcy_syn_130,power_mw,106.144
marcy_syn_130,setup_slack_ns,0.136682
marcy_syn_130,synth_cells,30438
marcy_syn_130,timed_endpoints,26503
marcy_syn_130,wire_length_um,3.38672e+06
marcy_syn_1k,bench_ciphertext_cycles,4096
marcy_syn_1k,cell_area_um2,628501
marcy_syn_1k,core_area_um2,3.53959e+06
marcy_syn_1k,die_area_um2,3.62329e+06
marcy_syn_1k,excepted_endpoints,1032
marcy_syn_1k,exceptions,14
marcy_syn_1k,hold_slack_ns,0.113564
marcy_syn_1k,max_delays_ns,8.7
marcy_syn_1k,period_ns,8.7
marcy_syn_1k,power_mw,74.0826
marcy_syn_1k,setup_slack_ns,0.302532
marcy_syn_1k,synth_cells,25508
marcy_syn_1k,timed_endpoints,24015
marcy_syn_1k,wire_length_um,3.25462e+06
marcy_syn_compact,bench_ciphertext_cycles,1536
marcy_syn_compact,cell_area_um2,719916
marcy_syn_compact,core_area_um2,4.03017e+06
marcy_syn_compact,die_area_um2,4.11941e+06
marcy_syn_compact,excepted_endpoints,1052
marcy_syn_compact,exceptions,14
marcy_syn_compact,hold_slack_ns,0.108689
marcy_syn_compact,max_delays_ns,8.7
marcy_syn_compact,period_ns,8.7
marcy_syn_compact,power_mw,93.7529
marcy_syn_compact,setup_slack_ns,1.16808
marcy_syn_compact,synth_cells,30274
marcy_syn_compact,timed_endpoints,26503
marcy_syn_compact,wire_length_um,3.55214e+06
marcy_syn_lp,bench_ciphertext_cycles,1536
marcy_syn_lp,cell_area_um2,868069
marcy_syn_lp,core_area_um2,4.91735e+06
marcy_syn_lp,die_area_um2,5.01591e+06
marcy_syn_lp,excepted_endpoints,1568
marcy_syn_lp,exceptions,14
marcy_syn_lp,hold_slack_ns,0.107685
marcy_syn_lp,max_delays_ns,8.7
marcy_syn_lp,period_ns,8.7
marcy_syn_lp,power_mw,77.3996
marcy_syn_lp,setup_slack_ns,0.825413
marcy_syn_lp,synth_cells,36040
marcy_syn_lp,timed_endpoints,28277
marcy_syn_lp,wire_length_um,3.81254e+06
