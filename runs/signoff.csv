name,figure,value
vsc_pipe,bench_bist_end_ns,107123
vsc_pipe,bench_bist_start_ns,19057
vsc_pipe,bench_cycles,12097
vsc_pipe,bench_demand_count_0,0
vsc_pipe,bench_demand_count_1,0
vsc_pipe,bench_demand_count_2,0
vsc_pipe,bench_demand_count_3,0
vsc_pipe,bench_idle_end_ns,128348
vsc_pipe,bench_idle_start_ns,110483
vsc_pipe,bench_render_end_ns,110483
vsc_pipe,bench_render_start_ns,7223
vsc_pipe,bench_samples_per_clock,1.184
vsc_pipe,cell_area_um2,962020
vsc_pipe,core_area_um2,2.50568e+06
vsc_pipe,die_area_um2,2.57616e+06
vsc_pipe,excepted_endpoints,0
vsc_pipe,exceptions,4
vsc_pipe,hold_slack_ns,0.079639
vsc_pipe,period_ns,8.51
vsc_pipe,power_mw,39.317
vsc_pipe,setup_slack_ns,-0.000343
vsc_pipe,synth_cells,42333
vsc_pipe,timed_endpoints,49023
vsc_pipe,wire_length_um,3.55974e+06
