name,figure,value
acq_quad,bench_frame_cycles,4174
acq_quad,bench_test_from_ns,6807
acq_quad,bench_test_to_ns,92967
acq_quad,cell_area_um2,468743
acq_quad,core_area_um2,1.51497e+06
acq_quad,die_area_um2,1.54802e+06
acq_quad,excepted_endpoints,0
acq_quad,exceptions,7
acq_quad,hold_slack_ns,0.076987
acq_quad,period_ns,8.333
acq_quad,power_mw,26.5063
acq_quad,setup_slack_ns,0.939593
acq_quad,synth_cells,16530
acq_quad,timed_endpoints,37942
acq_quad,wire_length_um,1.32578e+06
acq_top,bench_frame_cycles,4174
acq_top,bench_test_from_ns,6807
acq_top,bench_test_to_ns,92967
acq_top,cell_area_um2,394389
acq_top,core_area_um2,7.92369e+06
acq_top,die_area_um2,7.99146e+06
acq_top,excepted_endpoints,476
acq_top,exceptions,28
acq_top,hold_slack_ns,0.029852
acq_top,max_delays_ns,8.333
acq_top,period_ns,50
acq_top,power_mw,119.551
acq_top,setup_slack_ns,1.31684
acq_top,synth_cells,9542
acq_top,timed_endpoints,31040
acq_top,wire_length_um,1.59968e+06
