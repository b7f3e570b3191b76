name,figure,value
eaw,bench_cycles,37346
eaw,bench_drain_cycles,3787
eaw,bench_frame_us,53110.9
eaw,bench_latency_cycles,3784
eaw,bench_line_cycles,512
eaw,cell_area_um2,20248.5
eaw,core_area_um2,49650.4
eaw,die_area_um2,51646.6
eaw,excepted_endpoints,7496
eaw,exceptions,10
eaw,hold_slack_ns,0.005035
eaw,max_delays_ns,12.886
eaw,period_ns,0.943
eaw,power_mw,89.3391
eaw,setup_slack_ns,0.008597
eaw,synth_cells,126443
eaw,timed_endpoints,97998
eaw,wire_length_um,806214
