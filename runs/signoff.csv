name,figure,value
acq,bench_pass_cycles,6180
acq,cell_area_um2,11719.7
acq,core_area_um2,40869.5
acq,die_area_um2,41771.7
acq,excepted_endpoints,116
acq,exceptions,13
acq,hold_slack_ns,0.000842
acq,max_delays_ns,1.341
acq,period_ns,0.941176
acq,power_mw,122.433
acq,setup_slack_ns,0.03974
acq,synth_cells,70925
acq,timed_endpoints,52012
acq,wire_length_um,449926
acq_1200,bench_pass_cycles,6180
acq_1200,cell_area_um2,11757.1
acq_1200,core_area_um2,40869.5
acq_1200,die_area_um2,41771.7
acq_1200,excepted_endpoints,116
acq_1200,exceptions,13
acq_1200,hold_slack_ns,0.007547
acq_1200,max_delays_ns,1.233
acq_1200,period_ns,0.833333
acq_1200,power_mw,138.278
acq_1200,setup_slack_ns,0.029365
acq_1200,synth_cells,69843
acq_1200,timed_endpoints,52020
acq_1200,wire_length_um,449206
acq_compact,bench_pass_cycles,6180
acq_compact,cell_area_um2,11738.2
acq_compact,core_area_um2,35641.3
acq_compact,die_area_um2,36466.6
acq_compact,excepted_endpoints,116
acq_compact,exceptions,13
acq_compact,hold_slack_ns,0.008841
acq_compact,max_delays_ns,1.341
acq_compact,period_ns,0.941176
acq_compact,power_mw,122.484
acq_compact,setup_slack_ns,0.038408
acq_compact,synth_cells,70973
acq_compact,timed_endpoints,52020
acq_compact,wire_length_um,441320
acq_eco,bench_pass_cycles,6180
acq_eco,cell_area_um2,11740.4
acq_eco,core_area_um2,40869.5
acq_eco,die_area_um2,41771.7
acq_eco,excepted_endpoints,116
acq_eco,exceptions,13
acq_eco,hold_slack_ns,0.001474
acq_eco,max_delays_ns,1.341
acq_eco,period_ns,0.941176
acq_eco,power_mw,122.442
acq_eco,setup_slack_ns,0.039775
acq_eco,synth_cells,70973
acq_eco,timed_endpoints,52020
acq_eco,wire_length_um,454361
acq_lp,bench_pass_cycles,6180
acq_lp,cell_area_um2,11991.6
acq_lp,core_area_um2,40869.5
acq_lp,die_area_um2,41771.7
acq_lp,excepted_endpoints,116
acq_lp,exceptions,13
acq_lp,hold_slack_ns,0.007887
acq_lp,logic_power_mw,21.3685
acq_lp,max_delays_ns,1.341
acq_lp,period_ns,0.941176
acq_lp,power_mw,65.0569
acq_lp,setup_slack_ns,0.036596
acq_lp,synth_cells,70955
acq_lp,timed_endpoints,52068
acq_lp,wire_length_um,457956
acq_wide,bench_pass_cycles,6180
acq_wide,cell_area_um2,12177.3
acq_wide,core_area_um2,40869.5
acq_wide,die_area_um2,41771.7
acq_wide,excepted_endpoints,116
acq_wide,exceptions,13
acq_wide,hold_slack_ns,0.007985
acq_wide,logic_power_mw,21.8752
acq_wide,max_delays_ns,1.341
acq_wide,period_ns,0.941176
acq_wide,power_mw,64.1852
acq_wide,setup_slack_ns,0.036457
acq_wide,synth_cells,72287
acq_wide,timed_endpoints,53428
acq_wide,wire_length_um,486260
