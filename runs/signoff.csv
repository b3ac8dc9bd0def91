name,figure,value
asyut_l2,bench_cycles,7899
asyut_l2,bench_full_load_end_ns,63196
asyut_l2,bench_full_load_start_ns,3924
asyut_l2,bench_hit_latency_cycles,7
asyut_l2,bench_idle_polls,814
asyut_l2,bench_one_port_end_ns,61900
asyut_l2,bench_one_port_hits_per_kcycle,1000
asyut_l2,bench_one_port_start_ns,6068
asyut_l2,bench_peak_hits_per_kcycle,2000
asyut_l2,cell_area_um2,1.93332e+06
asyut_l2,core_area_um2,5.81046e+06
asyut_l2,die_area_um2,5.9185e+06
asyut_l2,excepted_endpoints,8402
asyut_l2,exceptions,12
asyut_l2,hold_slack_ns,0.096133
asyut_l2,max_delays_ns,8
asyut_l2,period_ns,8
asyut_l2,power_mw,98.7626
asyut_l2,setup_slack_ns,0.195115
asyut_l2,synth_cells,98674
asyut_l2,timed_endpoints,132260
asyut_l2,wire_length_um,9.65917e+06
asyut_l2_quad,bench_cycles,4391
asyut_l2_quad,bench_full_load_end_ns,35132
asyut_l2_quad,bench_full_load_start_ns,2396
asyut_l2_quad,bench_hit_latency_cycles,7
asyut_l2_quad,bench_idle_polls,814
asyut_l2_quad,bench_one_port_end_ns,62652
asyut_l2_quad,bench_one_port_hits_per_kcycle,1000
asyut_l2_quad,bench_one_port_start_ns,6068
asyut_l2_quad,bench_peak_hits_per_kcycle,4000
asyut_l2_quad,cell_area_um2,2.79887e+06
asyut_l2_quad,core_area_um2,6.96377e+06
asyut_l2_quad,die_area_um2,7.08198e+06
asyut_l2_quad,excepted_endpoints,10176
asyut_l2_quad,exceptions,12
asyut_l2_quad,hold_slack_ns,0.090298
asyut_l2_quad,max_delays_ns,8
asyut_l2_quad,period_ns,8
asyut_l2_quad,power_mw,132.995
asyut_l2_quad,setup_slack_ns,0.209663
asyut_l2_quad,synth_cells,142281
asyut_l2_quad,timed_endpoints,178687
asyut_l2_quad,wire_length_um,1.23115e+07
