name,figure,value
acq,bench_pass_cycles,6180
acq,cell_area_um2,11480
acq,core_area_um2,40869.5
acq,die_area_um2,41771.7
acq,excepted_endpoints,116
acq,exceptions,13
acq,hold_slack_ns,0.005128
acq,max_delays_ns,1.341
acq,period_ns,0.941176
acq,power_mw,122.242
acq,setup_slack_ns,0.027114
acq,synth_cells,69006
acq,timed_endpoints,51316
acq,wire_length_um,437357
acq_1200,bench_pass_cycles,6180
acq_1200,cell_area_um2,11703.2
acq_1200,core_area_um2,40869.5
acq_1200,die_area_um2,41771.7
acq_1200,excepted_endpoints,116
acq_1200,exceptions,13
acq_1200,hold_slack_ns,0.004067
acq_1200,max_delays_ns,1.233
acq_1200,period_ns,0.833333
acq_1200,power_mw,137.947
acq_1200,setup_slack_ns,0.029183
acq_1200,synth_cells,70603
acq_1200,timed_endpoints,51324
acq_1200,wire_length_um,444366
acq_compact,bench_pass_cycles,6180
acq_compact,cell_area_um2,11502.7
acq_compact,core_area_um2,35641.3
acq_compact,die_area_um2,36466.6
acq_compact,excepted_endpoints,116
acq_compact,exceptions,13
acq_compact,hold_slack_ns,0.007533
acq_compact,max_delays_ns,1.341
acq_compact,period_ns,0.941176
acq_compact,power_mw,122.163
acq_compact,setup_slack_ns,0.041173
acq_compact,synth_cells,68934
acq_compact,timed_endpoints,51324
acq_compact,wire_length_um,431880
acq_eco,bench_pass_cycles,6180
acq_eco,cell_area_um2,11505.2
acq_eco,core_area_um2,40869.5
acq_eco,die_area_um2,41771.7
acq_eco,excepted_endpoints,116
acq_eco,exceptions,13
acq_eco,hold_slack_ns,0.00765
acq_eco,max_delays_ns,1.341
acq_eco,period_ns,0.941176
acq_eco,power_mw,122.252
acq_eco,setup_slack_ns,0.036365
acq_eco,synth_cells,68934
acq_eco,timed_endpoints,51324
acq_eco,wire_length_um,441482
acq_lp,bench_pass_cycles,6180
acq_lp,cell_area_um2,11747.3
acq_lp,core_area_um2,40869.5
acq_lp,die_area_um2,41771.7
acq_lp,excepted_endpoints,116
acq_lp,exceptions,13
acq_lp,hold_slack_ns,0.006339
acq_lp,logic_power_mw,20.9003
acq_lp,max_delays_ns,1.341
acq_lp,period_ns,0.941176
acq_lp,power_mw,64.5875
acq_lp,setup_slack_ns,0.036505
acq_lp,synth_cells,69744
acq_lp,timed_endpoints,51372
acq_lp,wire_length_um,442819
acq_wide,bench_pass_cycles,6180
acq_wide,cell_area_um2,11849.4
acq_wide,core_area_um2,40869.5
acq_wide,die_area_um2,41771.7
acq_wide,excepted_endpoints,116
acq_wide,exceptions,13
acq_wide,hold_slack_ns,0.006468
acq_wide,logic_power_mw,21.4276
acq_wide,max_delays_ns,1.341
acq_wide,period_ns,0.941176
acq_wide,power_mw,63.7362
acq_wide,setup_slack_ns,0.033179
acq_wide,synth_cells,70293
acq_wide,timed_endpoints,52732
acq_wide,wire_length_um,463831
