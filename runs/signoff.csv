name,figure,value
dervock_ntw,bench_h2c_pdu_cycles,129
dervock_ntw,bench_net_rate_pct,100
dervock_ntw,cell_area_um2,30263.6
dervock_ntw,core_area_um2,63075
dervock_ntw,die_area_um2,64180.3
dervock_ntw,excepted_endpoints,94902
dervock_ntw,exceptions,11
dervock_ntw,hold_slack_ns,-0.137872
dervock_ntw,max_delays_ns,20.138
dervock_ntw,period_ns,0.888
dervock_ntw,power_mw,146.578
dervock_ntw,setup_slack_ns,-0.17524
dervock_ntw,synth_cells,163819
dervock_ntw,timed_endpoints,219326
dervock_ntw,wire_length_um,2.04957e+06
