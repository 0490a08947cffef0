name,figure,value
tps_slice,bench_port_departures_per_kcycle,1000
tps_slice,bench_slice_departures_per_kcycle,500
tps_slice,cell_area_um2,2672.56
tps_slice,core_area_um2,8937.66
tps_slice,die_area_um2,9073.08
tps_slice,excepted_endpoints,0
tps_slice,exceptions,3
tps_slice,hold_slack_ns,0.005025
tps_slice,period_ns,1.111
tps_slice,power_mw,58.6723
tps_slice,setup_slack_ns,0.004702
tps_slice,synth_cells,17862
tps_slice,timed_endpoints,12499
tps_slice,wire_length_um,186839
