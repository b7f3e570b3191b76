name,figure,value
eaw,bench_cycles,37346
eaw,bench_drain_cycles,3787
eaw,bench_frame_us,53110.9
eaw,bench_latency_cycles,3784
eaw,bench_line_cycles,512
eaw,cell_area_um2,17032.2
eaw,core_area_um2,43401.7
eaw,die_area_um2,45270.3
eaw,excepted_endpoints,6506
eaw,exceptions,10
eaw,hold_slack_ns,0.003676
eaw,max_delays_ns,12.886
eaw,period_ns,0.943
eaw,power_mw,82.0265
eaw,setup_slack_ns,0.012812
eaw,synth_cells,104035
eaw,timed_endpoints,83514
eaw,wire_length_um,681995
