name,figure,value
acq_quad,bench_frame_cycles,4174
acq_quad,cell_area_um2,439580
acq_quad,core_area_um2,1.44751e+06
acq_quad,die_area_um2,1.48608e+06
acq_quad,excepted_endpoints,0
acq_quad,exceptions,5
acq_quad,hold_slack_ns,0.070082
acq_quad,period_ns,8.333
acq_quad,power_mw,35.9331
acq_quad,setup_slack_ns,1.21642
acq_quad,synth_cells,17161
acq_quad,timed_endpoints,22827
acq_quad,wire_length_um,1.17854e+06
