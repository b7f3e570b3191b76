name,figure,value
eaw,bench_cycles,37346
eaw,bench_drain_cycles,3787
eaw,bench_frame_us,53110.9
eaw,bench_latency_cycles,3784
eaw,bench_line_cycles,512
eaw,cell_area_um2,20490.1
eaw,core_area_um2,44800.3
eaw,die_area_um2,46698.2
eaw,excepted_endpoints,6674
eaw,exceptions,10
eaw,hold_slack_ns,-0.08703
eaw,max_delays_ns,12.886
eaw,period_ns,0.943
eaw,power_mw,87.9742
eaw,setup_slack_ns,0.023857
eaw,synth_cells,124852
eaw,timed_endpoints,95382
eaw,wire_length_um,795459
