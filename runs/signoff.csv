name,figure,value
rx_partition,bench_pass_cycles,2907
rx_partition,bench_symbol_cycles,46437
rx_partition,cell_area_um2,373761
rx_partition,core_area_um2,1.53828e+06
rx_partition,die_area_um2,1.53828e+06
rx_partition,excepted_endpoints,0
rx_partition,exceptions,2
rx_partition,hold_slack_ns,0.088968
rx_partition,period_ns,8
rx_partition,power_mw,24.3773
rx_partition,setup_slack_ns,0.108654
rx_partition,synth_cells,17673
rx_partition,timed_endpoints,17532
rx_partition,wire_length_um,1.16796e+06
rx_top,bench_symbol_cycles,46289
rx_top,cell_area_um2,463752
rx_top,core_area_um2,8.75635e+06
rx_top,die_area_um2,8.86213e+06
rx_top,excepted_endpoints,7438
rx_top,exceptions,16
rx_top,hold_slack_ns,0.086107
rx_top,max_delays_ns,8
rx_top,period_ns,8
rx_top,power_mw,102.507
rx_top,setup_slack_ns,0.181677
rx_top,synth_cells,16959
rx_top,timed_endpoints,23390
rx_top,wire_length_um,2.21779e+06
rx_top_eco2,bench_symbol_cycles,46289
rx_top_eco2,cell_area_um2,463752
rx_top_eco2,core_area_um2,8.75635e+06
rx_top_eco2,die_area_um2,8.86213e+06
rx_top_eco2,eco_nets_rerouted,28
rx_top_eco2,excepted_endpoints,7440
rx_top_eco2,exceptions,16
rx_top_eco2,hold_slack_ns,0.086107
rx_top_eco2,max_delays_ns,8
rx_top_eco2,period_ns,8
rx_top_eco2,power_mw,102.502
rx_top_eco2,setup_slack_ns,0.181677
rx_top_eco2,synth_cells,16911
rx_top_eco2,timed_endpoints,23398
rx_top_eco2,wire_length_um,2.21885e+06
rx_top_eco3,bench_symbol_cycles,46289
rx_top_eco3,cell_area_um2,463752
rx_top_eco3,core_area_um2,8.75635e+06
rx_top_eco3,die_area_um2,8.86213e+06
rx_top_eco3,eco_nets_rerouted,24
rx_top_eco3,excepted_endpoints,7440
rx_top_eco3,exceptions,16
rx_top_eco3,hold_slack_ns,0.086107
rx_top_eco3,max_delays_ns,8
rx_top_eco3,period_ns,8
rx_top_eco3,power_mw,102.502
rx_top_eco3,setup_slack_ns,0.181677
rx_top_eco3,synth_cells,16929
rx_top_eco3,timed_endpoints,23398
rx_top_eco3,wire_length_um,2.2193e+06
