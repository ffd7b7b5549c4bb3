name,figure,value
vsc_pipe,bench_bist_end_ns,107223
vsc_pipe,bench_bist_start_ns,19107
vsc_pipe,bench_cycles,11628
vsc_pipe,bench_demand_count_0,0
vsc_pipe,bench_demand_count_1,0
vsc_pipe,bench_demand_count_2,0
vsc_pipe,bench_demand_count_3,0
vsc_pipe,bench_idle_end_ns,124408
vsc_pipe,bench_idle_start_ns,106543
vsc_pipe,bench_render_end_ns,106543
vsc_pipe,bench_render_start_ns,7283
vsc_pipe,bench_samples_per_clock,1.232
vsc_pipe,cell_area_um2,950043
vsc_pipe,core_area_um2,2.50568e+06
vsc_pipe,die_area_um2,2.57616e+06
vsc_pipe,excepted_endpoints,0
vsc_pipe,exceptions,4
vsc_pipe,hold_slack_ns,0.048583
vsc_pipe,period_ns,8.51
vsc_pipe,power_mw,40.0738
vsc_pipe,setup_slack_ns,0.038414
vsc_pipe,synth_cells,42037
vsc_pipe,timed_endpoints,48900
vsc_pipe,wire_length_um,3.40515e+06
vsc_top,bench_bist_end_ns,107223
vsc_top,bench_bist_start_ns,19107
vsc_top,bench_cycles,11628
vsc_top,bench_demand_count_0,0
vsc_top,bench_demand_count_1,0
vsc_top,bench_demand_count_2,0
vsc_top,bench_demand_count_3,0
vsc_top,bench_idle_end_ns,124408
vsc_top,bench_idle_start_ns,106543
vsc_top,bench_render_end_ns,106543
vsc_top,bench_render_start_ns,7283
vsc_top,bench_samples_per_clock,1.232
vsc_top,cell_area_um2,1.47757e+06
vsc_top,core_area_um2,1.26201e+07
vsc_top,die_area_um2,1.2908e+07
vsc_top,excepted_endpoints,5470
vsc_top,exceptions,24
vsc_top,hold_slack_ns,0.028508
vsc_top,max_delays_ns,48.51
vsc_top,period_ns,8.51
vsc_top,power_mw,206.692
vsc_top,setup_slack_ns,0.060496
vsc_top,synth_cells,62972
vsc_top,timed_endpoints,85443
vsc_top,wire_length_um,7.19425e+06
