name,figure,value
bannock_xbar,bench_permutation_pct,100
bannock_xbar,bench_rowbus_cycles,3
bannock_xbar,bench_uniform_pct,67
bannock_xbar,cell_area_um2,8077.31
bannock_xbar,core_area_um2,156339
bannock_xbar,die_area_um2,157195
bannock_xbar,excepted_endpoints,116
bannock_xbar,exceptions,12
bannock_xbar,hold_slack_ns,0.009702
bannock_xbar,max_delays_ns,11.4778
bannock_xbar,period_ns,0.8889
bannock_xbar,power_mw,534.543
bannock_xbar,setup_slack_ns,0.008639
bannock_xbar,synth_cells,27817
bannock_xbar,timed_endpoints,33998
bannock_xbar,wire_length_um,1.80358e+06
xbar_port,bench_permutation_pct,100
xbar_port,bench_rowbus_cycles,3
xbar_port,bench_uniform_pct,67
xbar_port,cell_area_um2,5436.58
xbar_port,core_area_um2,13186.2
xbar_port,die_area_um2,13441.6
xbar_port,excepted_endpoints,640
xbar_port,exceptions,14
xbar_port,hold_slack_ns,0.008477
xbar_port,max_delays_ns,10.8889
xbar_port,period_ns,0.8889
xbar_port,power_mw,61.6913
xbar_port,setup_slack_ns,0.023076
xbar_port,synth_cells,24357
xbar_port,timed_endpoints,33536
xbar_port,wire_length_um,314544
