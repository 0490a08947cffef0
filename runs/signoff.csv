name,figure,value
tps_slice,bench_port_departures_per_kcycle,1000
tps_slice,bench_slice_departures_per_kcycle,500
tps_slice,cell_area_um2,2640.86
tps_slice,core_area_um2,8460.86
tps_slice,die_area_um2,8592.55
tps_slice,excepted_endpoints,0
tps_slice,exceptions,3
tps_slice,hold_slack_ns,0.005034
tps_slice,period_ns,1.111
tps_slice,power_mw,58.4976
tps_slice,setup_slack_ns,0.009127
tps_slice,synth_cells,17763
tps_slice,timed_endpoints,12498
tps_slice,wire_length_um,180270
tps_slice_respin,bench_port_departures_per_kcycle,1000
tps_slice_respin,bench_slice_departures_per_kcycle,500
tps_slice_respin,cell_area_um2,2640.86
tps_slice_respin,core_area_um2,8460.86
tps_slice_respin,die_area_um2,8592.55
tps_slice_respin,excepted_endpoints,0
tps_slice_respin,exceptions,3
tps_slice_respin,hold_slack_ns,0.005025
tps_slice_respin,period_ns,1.111
tps_slice_respin,power_mw,58.4977
tps_slice_respin,setup_slack_ns,0.008748
tps_slice_respin,synth_cells,17753
tps_slice_respin,timed_endpoints,12502
tps_slice_respin,wire_length_um,180385
tps_top,bench_port_departures_per_kcycle,1000
tps_top,bench_slice_departures_per_kcycle,500
tps_top,cell_area_um2,3086.28
tps_top,core_area_um2,102555
tps_top,die_area_um2,103233
tps_top,die_aspect_ratio,2.63696
tps_top,excepted_endpoints,3755
tps_top,exceptions,16
tps_top,hold_slack_ns,0.005547
tps_top,max_delays_ns,1.111
tps_top,period_ns,1.111
tps_top,power_mw,484.821
tps_top,setup_slack_ns,0.007819
tps_top,synth_cells,8947
tps_top,timed_endpoints,20428
tps_top,wire_length_um,503839
tps_top_respin,bench_port_departures_per_kcycle,1000
tps_top_respin,bench_slice_departures_per_kcycle,500
tps_top_respin,cell_area_um2,3086.28
tps_top_respin,core_area_um2,102555
tps_top_respin,die_area_um2,103233
tps_top_respin,die_aspect_ratio,2.63696
tps_top_respin,excepted_endpoints,3755
tps_top_respin,exceptions,16
tps_top_respin,hold_slack_ns,0.005431
tps_top_respin,max_delays_ns,1.111
tps_top_respin,period_ns,1.111
tps_top_respin,power_mw,484.822
tps_top_respin,setup_slack_ns,0.007819
tps_top_respin,synth_cells,8951
tps_top_respin,timed_endpoints,20444
tps_top_respin,wire_length_um,503919
