name,figure,value
acq,bench_pass_cycles,6180
acq,cell_area_um2,11489.9
acq,core_area_um2,40869.5
acq,die_area_um2,41771.7
acq,excepted_endpoints,116
acq,exceptions,13
acq,hold_slack_ns,0.007568
acq,max_delays_ns,1.341
acq,period_ns,0.941176
acq,power_mw,122.167
acq,setup_slack_ns,0.037202
acq,synth_cells,69127
acq,timed_endpoints,51292
acq,wire_length_um,440256
