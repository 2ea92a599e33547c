name,figure,value
rx_partition,bench_pass_cycles,2907
rx_partition,bench_symbol_cycles,46437
rx_partition,cell_area_um2,353305
rx_partition,core_area_um2,1.53828e+06
rx_partition,die_area_um2,1.53828e+06
rx_partition,excepted_endpoints,0
rx_partition,exceptions,2
rx_partition,hold_slack_ns,0.084188
rx_partition,period_ns,8.333
rx_partition,power_mw,26.3342
rx_partition,setup_slack_ns,0.327561
rx_partition,synth_cells,17357
rx_partition,timed_endpoints,17196
rx_partition,wire_length_um,1.11049e+06
rx_top,bench_symbol_cycles,46289
rx_top,cell_area_um2,453038
rx_top,core_area_um2,8.75635e+06
rx_top,die_area_um2,8.86213e+06
rx_top,excepted_endpoints,7432
rx_top,exceptions,16
rx_top,hold_slack_ns,0.097032
rx_top,max_delays_ns,8
rx_top,period_ns,8.333
rx_top,power_mw,118.354
rx_top,setup_slack_ns,0.262169
rx_top,synth_cells,17048
rx_top,timed_endpoints,23314
rx_top,wire_length_um,2.3154e+06
