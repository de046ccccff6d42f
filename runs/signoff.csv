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
