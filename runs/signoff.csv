name,figure,value
brx,bench_idle_end_ns,71508.3
brx,bench_idle_start_ns,51508.3
brx,bench_msym_per_s,48.003
brx,bench_steady_end_ns,240720
brx,bench_steady_start_ns,64741.9
brx,cell_area_um2,830810
brx,core_area_um2,1.16928e+07
brx,die_area_um2,1.18518e+07
brx,excepted_endpoints,876
brx,exceptions,16
brx,hold_slack_ns,0.026461
brx,max_delays_ns,8.333
brx,multicycles,7
brx,period_ns,8.333
brx,power_mw,218.648
brx,setup_slack_ns,0.240164
brx,synth_cells,47354
brx,timed_endpoints,24174
brx,wire_length_um,4.0986e+06
brx_mask,bench_msym_per_s,48.003
brx_mask,bench_steady_end_ns,240720
brx_mask,bench_steady_start_ns,64741.9
brx_mask,bench_three_channel_msym_per_s,44.283
brx_mask,cell_area_um2,832541
brx_mask,core_area_um2,1.16928e+07
brx_mask,die_area_um2,1.18518e+07
brx_mask,excepted_endpoints,876
brx_mask,exceptions,16
brx_mask,hold_slack_ns,0.039899
brx_mask,max_delays_ns,8.333
brx_mask,multicycles,7
brx_mask,period_ns,8.333
brx_mask,power_mw,218.793
brx_mask,setup_slack_ns,0.300285
brx_mask,synth_cells,47269
brx_mask,timed_endpoints,24198
brx_mask,wire_length_um,4.13293e+06
eq_channel,bench_idle_end_ns,71508.3
eq_channel,bench_idle_start_ns,51508.3
eq_channel,bench_msym_per_s,48.003
eq_channel,bench_steady_end_ns,240720
eq_channel,bench_steady_start_ns,64741.9
eq_channel,cell_area_um2,689924
eq_channel,core_area_um2,1.87884e+06
eq_channel,die_area_um2,1.93854e+06
eq_channel,excepted_endpoints,0
eq_channel,exceptions,2
eq_channel,hold_slack_ns,0.06265
eq_channel,period_ns,8.333
eq_channel,power_mw,43.4982
eq_channel,setup_slack_ns,0.474491
eq_channel,synth_cells,41033
eq_channel,timed_endpoints,17486
eq_channel,wire_length_um,2.27888e+06
