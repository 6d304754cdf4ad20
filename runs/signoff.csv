name,figure,value
acq,bench_pass_cycles,6180
acq,cell_area_um2,11256.7
acq,core_area_um2,40869.5
acq,die_area_um2,41771.7
acq,excepted_endpoints,116
acq,exceptions,13
acq,hold_slack_ns,0.007559
acq,max_delays_ns,1.341
acq,period_ns,0.941176
acq,power_mw,121.837
acq,setup_slack_ns,0.038829
acq,synth_cells,67790
acq,timed_endpoints,50280
acq,wire_length_um,432205
