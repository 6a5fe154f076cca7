name,figure,value
acq_quad,bench_frame_cycles,4174
acq_quad,cell_area_um2,440796
acq_quad,core_area_um2,1.44751e+06
acq_quad,die_area_um2,1.48608e+06
acq_quad,excepted_endpoints,0
acq_quad,exceptions,5
acq_quad,hold_slack_ns,0.062633
acq_quad,period_ns,8.333
acq_quad,power_mw,35.9582
acq_quad,setup_slack_ns,1.10048
acq_quad,synth_cells,17161
acq_quad,timed_endpoints,22827
acq_quad,wire_length_um,1.18028e+06
acq_top,bench_frame_cycles,4174
acq_top,cell_area_um2,386293
acq_top,core_area_um2,7.63803e+06
acq_top,die_area_um2,7.70884e+06
acq_top,excepted_endpoints,328
acq_top,exceptions,21
acq_top,hold_slack_ns,0.072399
acq_top,max_delays_ns,8.333
acq_top,period_ns,50
acq_top,power_mw,160.971
acq_top,setup_slack_ns,1.60081
acq_top,synth_cells,10941
acq_top,timed_endpoints,19149
acq_top,wire_length_um,1.58755e+06
acq_top_eco,bench_frame_cycles,4174
acq_top_eco,cell_area_um2,388496
acq_top_eco,core_area_um2,7.63803e+06
acq_top_eco,die_area_um2,7.70884e+06
acq_top_eco,excepted_endpoints,328
acq_top_eco,exceptions,21
acq_top_eco,hold_slack_ns,0.07063
acq_top_eco,max_delays_ns,8.333
acq_top_eco,period_ns,50
acq_top_eco,power_mw,161.087
acq_top_eco,setup_slack_ns,1.08465
acq_top_eco,synth_cells,11105
acq_top_eco,timed_endpoints,19239
acq_top_eco,wire_length_um,1.60241e+06
