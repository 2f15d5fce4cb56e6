name,figure,value
carrier_rx,bench_lane_cycles_per_ksample,1000
carrier_rx,cell_area_um2,777848
carrier_rx,core_area_um2,1.97672e+06
carrier_rx,die_area_um2,2.0393e+06
carrier_rx,excepted_endpoints,0
carrier_rx,exceptions,2
carrier_rx,hold_slack_ns,0.086148
carrier_rx,period_ns,8.68
carrier_rx,power_mw,21.3935
carrier_rx,setup_slack_ns,0.606188
carrier_rx,synth_cells,27744
carrier_rx,timed_endpoints,39894
carrier_rx,wire_length_um,2.86315e+06
carrier_rx-compact,bench_lane_cycles_per_ksample,1000
carrier_rx-compact,cell_area_um2,792180
carrier_rx-compact,core_area_um2,1.97344e+06
carrier_rx-compact,die_area_um2,2.03455e+06
carrier_rx-compact,excepted_endpoints,0
carrier_rx-compact,exceptions,2
carrier_rx-compact,hold_slack_ns,0.071344
carrier_rx-compact,period_ns,8.68
carrier_rx-compact,power_mw,22.1644
carrier_rx-compact,setup_slack_ns,0.430166
carrier_rx-compact,synth_cells,28349
carrier_rx-compact,timed_endpoints,39888
carrier_rx-compact,wire_length_um,3.04985e+06
carrier_rx-compact-eco1,bench_lane_cycles_per_ksample,1000
carrier_rx-compact-eco1,cell_area_um2,764770
carrier_rx-compact-eco1,core_area_um2,1.97344e+06
carrier_rx-compact-eco1,die_area_um2,2.03455e+06
carrier_rx-compact-eco1,excepted_endpoints,0
carrier_rx-compact-eco1,exceptions,2
carrier_rx-compact-eco1,hold_slack_ns,0.076217
carrier_rx-compact-eco1,period_ns,8.68
carrier_rx-compact-eco1,power_mw,21.9547
carrier_rx-compact-eco1,setup_slack_ns,0.448279
carrier_rx-compact-eco1,synth_cells,27701
carrier_rx-compact-eco1,timed_endpoints,39892
carrier_rx-compact-eco1,wire_length_um,2.75052e+06
carrier_rx-compact-eco2,bench_lane_cycles_per_ksample,1000
carrier_rx-compact-eco2,cell_area_um2,772172
carrier_rx-compact-eco2,core_area_um2,1.97344e+06
carrier_rx-compact-eco2,die_area_um2,2.03455e+06
carrier_rx-compact-eco2,excepted_endpoints,0
carrier_rx-compact-eco2,exceptions,2
carrier_rx-compact-eco2,hold_slack_ns,0.076227
carrier_rx-compact-eco2,period_ns,8.68
carrier_rx-compact-eco2,power_mw,21.9557
carrier_rx-compact-eco2,setup_slack_ns,0.448117
carrier_rx-compact-eco2,synth_cells,27701
carrier_rx-compact-eco2,timed_endpoints,39892
carrier_rx-compact-eco2,wire_length_um,2.75369e+06
carrier_rx-compact-eco3,bench_lane_cycles_per_ksample,1000
carrier_rx-compact-eco3,cell_area_um2,770465
carrier_rx-compact-eco3,core_area_um2,1.97344e+06
carrier_rx-compact-eco3,die_area_um2,2.03455e+06
carrier_rx-compact-eco3,excepted_endpoints,0
carrier_rx-compact-eco3,exceptions,2
carrier_rx-compact-eco3,hold_slack_ns,0.060213
carrier_rx-compact-eco3,period_ns,8.68
carrier_rx-compact-eco3,power_mw,21.1431
carrier_rx-compact-eco3,setup_slack_ns,0.390257
carrier_rx-compact-eco3,synth_cells,27701
carrier_rx-compact-eco3,timed_endpoints,39892
carrier_rx-compact-eco3,wire_length_um,2.75398e+06
carrier_rx-compact-eco4,bench_lane_cycles_per_ksample,1000
carrier_rx-compact-eco4,cell_area_um2,769097
carrier_rx-compact-eco4,core_area_um2,1.97344e+06
carrier_rx-compact-eco4,die_area_um2,2.03455e+06
carrier_rx-compact-eco4,excepted_endpoints,0
carrier_rx-compact-eco4,exceptions,2
carrier_rx-compact-eco4,hold_slack_ns,0.060212
carrier_rx-compact-eco4,period_ns,8.68
carrier_rx-compact-eco4,power_mw,20.4394
carrier_rx-compact-eco4,setup_slack_ns,0.372724
carrier_rx-compact-eco4,synth_cells,27701
carrier_rx-compact-eco4,timed_endpoints,39892
carrier_rx-compact-eco4,wire_length_um,2.75426e+06
nolana_ulrx,bench_idle_end_ns,328939
nolana_ulrx,bench_idle_start_ns,52898
nolana_ulrx,bench_lane_cycles_per_ksample,998
nolana_ulrx,cell_area_um2,302460
nolana_ulrx,core_area_um2,9.63334e+06
nolana_ulrx,die_area_um2,9.9062e+06
nolana_ulrx,excepted_endpoints,235
nolana_ulrx,exceptions,19
nolana_ulrx,hold_slack_ns,0.009135
nolana_ulrx,max_delays_ns,51.232
nolana_ulrx,period_ns,8.68
nolana_ulrx,power_mw,90.0681
nolana_ulrx,setup_slack_ns,0.362096
nolana_ulrx,synth_cells,11938
nolana_ulrx,timed_endpoints,14347
nolana_ulrx,wire_length_um,1.28019e+06
nolana_ulrx-compact,bench_idle_end_ns,328939
nolana_ulrx-compact,bench_idle_start_ns,52898
nolana_ulrx-compact,bench_lane_cycles_per_ksample,998
nolana_ulrx-compact,cell_area_um2,301114
nolana_ulrx-compact,core_area_um2,9.11163e+06
nolana_ulrx-compact,die_area_um2,9.3758e+06
nolana_ulrx-compact,excepted_endpoints,235
nolana_ulrx-compact,exceptions,19
nolana_ulrx-compact,hold_slack_ns,0.022342
nolana_ulrx-compact,max_delays_ns,51.232
nolana_ulrx-compact,period_ns,8.68
nolana_ulrx-compact,power_mw,92.8832
nolana_ulrx-compact,setup_slack_ns,0.496102
nolana_ulrx-compact,synth_cells,12010
nolana_ulrx-compact,timed_endpoints,14347
nolana_ulrx-compact,wire_length_um,1.27606e+06
nolana_ulrx-compact-eco1,bench_idle_end_ns,328939
nolana_ulrx-compact-eco1,bench_idle_start_ns,52898
nolana_ulrx-compact-eco1,bench_lane_cycles_per_ksample,998
nolana_ulrx-compact-eco1,cell_area_um2,295644
nolana_ulrx-compact-eco1,core_area_um2,9.11163e+06
nolana_ulrx-compact-eco1,die_area_um2,9.3758e+06
nolana_ulrx-compact-eco1,excepted_endpoints,235
nolana_ulrx-compact-eco1,exceptions,19
nolana_ulrx-compact-eco1,hold_slack_ns,0.07358
nolana_ulrx-compact-eco1,max_delays_ns,51.232
nolana_ulrx-compact-eco1,period_ns,8.68
nolana_ulrx-compact-eco1,power_mw,91.8429
nolana_ulrx-compact-eco1,setup_slack_ns,0.675858
nolana_ulrx-compact-eco1,synth_cells,11964
nolana_ulrx-compact-eco1,timed_endpoints,14347
nolana_ulrx-compact-eco1,wire_length_um,1.26194e+06
nolana_ulrx-compact-eco2,bench_idle_end_ns,328939
nolana_ulrx-compact-eco2,bench_idle_start_ns,52898
nolana_ulrx-compact-eco2,bench_lane_cycles_per_ksample,998
nolana_ulrx-compact-eco2,cell_area_um2,299049
nolana_ulrx-compact-eco2,core_area_um2,9.11163e+06
nolana_ulrx-compact-eco2,die_area_um2,9.3758e+06
nolana_ulrx-compact-eco2,excepted_endpoints,235
nolana_ulrx-compact-eco2,exceptions,19
nolana_ulrx-compact-eco2,hold_slack_ns,0.074462
nolana_ulrx-compact-eco2,max_delays_ns,51.232
nolana_ulrx-compact-eco2,period_ns,8.68
nolana_ulrx-compact-eco2,power_mw,91.8481
nolana_ulrx-compact-eco2,setup_slack_ns,0.675692
nolana_ulrx-compact-eco2,synth_cells,12357
nolana_ulrx-compact-eco2,timed_endpoints,14347
nolana_ulrx-compact-eco2,wire_length_um,1.26826e+06
nolana_ulrx-compact-eco3,bench_idle_end_ns,328939
nolana_ulrx-compact-eco3,bench_idle_start_ns,52898
nolana_ulrx-compact-eco3,bench_lane_cycles_per_ksample,998
nolana_ulrx-compact-eco3,cell_area_um2,299049
nolana_ulrx-compact-eco3,core_area_um2,9.11163e+06
nolana_ulrx-compact-eco3,die_area_um2,9.3758e+06
nolana_ulrx-compact-eco3,excepted_endpoints,235
nolana_ulrx-compact-eco3,exceptions,19
nolana_ulrx-compact-eco3,hold_slack_ns,0.074459
nolana_ulrx-compact-eco3,max_delays_ns,51.232
nolana_ulrx-compact-eco3,period_ns,8.68
nolana_ulrx-compact-eco3,power_mw,88.5976
nolana_ulrx-compact-eco3,setup_slack_ns,0.675692
nolana_ulrx-compact-eco3,synth_cells,11951
nolana_ulrx-compact-eco3,timed_endpoints,14347
nolana_ulrx-compact-eco3,wire_length_um,1.26828e+06
nolana_ulrx-compact-eco4,bench_idle_end_ns,328939
nolana_ulrx-compact-eco4,bench_idle_start_ns,52898
nolana_ulrx-compact-eco4,bench_lane_cycles_per_ksample,998
nolana_ulrx-compact-eco4,cell_area_um2,299049
nolana_ulrx-compact-eco4,core_area_um2,9.11163e+06
nolana_ulrx-compact-eco4,die_area_um2,9.3758e+06
nolana_ulrx-compact-eco4,excepted_endpoints,235
nolana_ulrx-compact-eco4,exceptions,19
nolana_ulrx-compact-eco4,hold_slack_ns,0.074462
nolana_ulrx-compact-eco4,max_delays_ns,51.232
nolana_ulrx-compact-eco4,period_ns,8.68
nolana_ulrx-compact-eco4,power_mw,85.7828
nolana_ulrx-compact-eco4,setup_slack_ns,0.675692
nolana_ulrx-compact-eco4,synth_cells,12348
nolana_ulrx-compact-eco4,timed_endpoints,14347
nolana_ulrx-compact-eco4,wire_length_um,1.26827e+06
