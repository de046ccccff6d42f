name,figure,value
hepatica_bev,bench_latency_cycles,9
hepatica_bev,bench_mcells_per_s,127.556
hepatica_bev,cell_area_um2,1.88207e+06
hepatica_bev,core_area_um2,4.07917e+06
hepatica_bev,die_area_um2,4.70031e+06
hepatica_bev,excepted_endpoints,8846
hepatica_bev,exceptions,18
hepatica_bev,hold_slack_ns,0.056167
hepatica_bev,max_delays_ns,7.84
hepatica_bev,multicycles,3
hepatica_bev,period_ns,7.84
hepatica_bev,power_mw,96.4189
hepatica_bev,setup_slack_ns,0.323085
hepatica_bev,synth_cells,96283
hepatica_bev,timed_endpoints,68264
hepatica_bev,wire_length_um,5.94887e+06
hepatica_bev_140,bench_latency_cycles,9
hepatica_bev_140,bench_mcells_per_s,140.062
hepatica_bev_140,cell_area_um2,1.8869e+06
hepatica_bev_140,core_area_um2,4.07917e+06
hepatica_bev_140,die_area_um2,4.70031e+06
hepatica_bev_140,excepted_endpoints,8464
hepatica_bev_140,exceptions,18
hepatica_bev_140,hold_slack_ns,0.103359
hepatica_bev_140,max_delays_ns,7.14
hepatica_bev_140,multicycles,3
hepatica_bev_140,period_ns,7.14
hepatica_bev_140,power_mw,105.49
hepatica_bev_140,setup_slack_ns,0.281406
hepatica_bev_140,synth_cells,96641
hepatica_bev_140,timed_endpoints,68114
hepatica_bev_140,wire_length_um,6.01326e+06
hepatica_bev_eco1,bench_latency_cycles,9
hepatica_bev_eco1,bench_mcells_per_s,127.556
hepatica_bev_eco1,cell_area_um2,1.88271e+06
hepatica_bev_eco1,core_area_um2,4.07917e+06
hepatica_bev_eco1,die_area_um2,4.70031e+06
hepatica_bev_eco1,excepted_endpoints,8858
hepatica_bev_eco1,exceptions,18
hepatica_bev_eco1,hold_slack_ns,0.056172
hepatica_bev_eco1,max_delays_ns,7.84
hepatica_bev_eco1,multicycles,3
hepatica_bev_eco1,period_ns,7.84
hepatica_bev_eco1,power_mw,96.4608
hepatica_bev_eco1,setup_slack_ns,0.322985
hepatica_bev_eco1,synth_cells,96292
hepatica_bev_eco1,timed_endpoints,68288
hepatica_bev_eco1,wire_length_um,5.95433e+06
hepatica_bev_l2,bench_latency_cycles,9
hepatica_bev_l2,bench_mcells_per_s,63.778
hepatica_bev_l2,cell_area_um2,1.38838e+06
hepatica_bev_l2,core_area_um2,3.79464e+06
hepatica_bev_l2,die_area_um2,3.87992e+06
hepatica_bev_l2,excepted_endpoints,7682
hepatica_bev_l2,exceptions,18
hepatica_bev_l2,hold_slack_ns,0.103714
hepatica_bev_l2,max_delays_ns,7.84
hepatica_bev_l2,multicycles,3
hepatica_bev_l2,period_ns,7.84
hepatica_bev_l2,power_mw,73.9827
hepatica_bev_l2,setup_slack_ns,0.999965
hepatica_bev_l2,synth_cells,68279
hepatica_bev_l2,timed_endpoints,52683
hepatica_bev_l2,wire_length_um,4.5332e+06
hepatica_bev_spares,bench_latency_cycles,9
hepatica_bev_spares,bench_mcells_per_s,127.556
hepatica_bev_spares,cell_area_um2,1.93977e+06
hepatica_bev_spares,core_area_um2,4.07917e+06
hepatica_bev_spares,die_area_um2,4.70031e+06
hepatica_bev_spares,excepted_endpoints,8464
hepatica_bev_spares,exceptions,18
hepatica_bev_spares,hold_slack_ns,0.087555
hepatica_bev_spares,max_delays_ns,7.84
hepatica_bev_spares,multicycles,3
hepatica_bev_spares,period_ns,7.84
hepatica_bev_spares,power_mw,96.8985
hepatica_bev_spares,setup_slack_ns,0.486669
hepatica_bev_spares,synth_cells,96401
hepatica_bev_spares,timed_endpoints,68114
hepatica_bev_spares,wire_length_um,5.95061e+06
