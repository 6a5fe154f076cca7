name,figure,value
acq_quad,bench_frame_cycles,4174
acq_quad,cell_area_um2,456614
acq_quad,core_area_um2,1.44751e+06
acq_quad,die_area_um2,1.48608e+06
acq_quad,excepted_endpoints,0
acq_quad,exceptions,5
acq_quad,hold_slack_ns,0.07678
acq_quad,period_ns,8.333
acq_quad,power_mw,26.3857
acq_quad,setup_slack_ns,1.08668
acq_quad,synth_cells,15998
acq_quad,timed_endpoints,23277
acq_quad,wire_length_um,1.21259e+06
acq_top,bench_frame_cycles,4174
acq_top,cell_area_um2,386725
acq_top,core_area_um2,7.63803e+06
acq_top,die_area_um2,7.70884e+06
acq_top,excepted_endpoints,328
acq_top,exceptions,21
acq_top,hold_slack_ns,0.077053
acq_top,max_delays_ns,8.333
acq_top,period_ns,50
acq_top,power_mw,119.022
acq_top,setup_slack_ns,1.25779
acq_top,synth_cells,9334
acq_top,timed_endpoints,19271
acq_top,wire_length_um,1.55989e+06
acq_top_eco2,bench_frame_cycles,4174
acq_top_eco2,cell_area_um2,386725
acq_top_eco2,core_area_um2,7.63803e+06
acq_top_eco2,die_area_um2,7.70884e+06
acq_top_eco2,excepted_endpoints,328
acq_top_eco2,exceptions,21
acq_top_eco2,hold_slack_ns,0.077053
acq_top_eco2,max_delays_ns,8.333
acq_top_eco2,period_ns,50
acq_top_eco2,power_mw,119.022
acq_top_eco2,setup_slack_ns,1.25757
acq_top_eco2,synth_cells,9400
acq_top_eco2,timed_endpoints,19276
acq_top_eco2,wire_length_um,1.56081e+06
