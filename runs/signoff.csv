name,figure,value
eaw,bench_cycles,37346
eaw,bench_drain_cycles,3787
eaw,bench_frame_us,53110.9
eaw,bench_latency_cycles,3784
eaw,bench_line_cycles,512
eaw,cell_area_um2,17925.8
eaw,core_area_um2,43401.7
eaw,die_area_um2,45270.3
eaw,excepted_endpoints,6928
eaw,exceptions,10
eaw,hold_slack_ns,0.000641
eaw,max_delays_ns,12.886
eaw,period_ns,0.943
eaw,power_mw,84.5801
eaw,setup_slack_ns,0.092922
eaw,synth_cells,106934
eaw,timed_endpoints,88956
eaw,wire_length_um,713534
eaw_1150,bench_cycles,37346
eaw_1150,bench_drain_cycles,3787
eaw_1150,bench_frame_us,53110.9
eaw_1150,bench_latency_cycles,3784
eaw_1150,bench_line_cycles,512
eaw_1150,cell_area_um2,17925.8
eaw_1150,core_area_um2,43401.7
eaw_1150,die_area_um2,45270.3
eaw_1150,excepted_endpoints,6928
eaw_1150,exceptions,10
eaw_1150,frame_us_1150,48922.6
eaw_1150,hold_slack_ns,0.000641
eaw_1150,max_delays_ns,12.738
eaw_1150,period_ns,0.869
eaw_1150,power_mw,91.4969
eaw_1150,setup_slack_ns,0.018922
eaw_1150,synth_cells,106934
eaw_1150,timed_endpoints,88956
eaw_1150,wire_length_um,713534
