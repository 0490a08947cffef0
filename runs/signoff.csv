name,figure,value
tps_slice,bench_port_departures_per_kcycle,1000
tps_slice,bench_slice_departures_per_kcycle,500
tps_slice,cell_area_um2,2610.62
tps_slice,core_area_um2,8460.86
tps_slice,die_area_um2,8592.55
tps_slice,excepted_endpoints,0
tps_slice,exceptions,3
tps_slice,hold_slack_ns,0.005851
tps_slice,period_ns,1.111
tps_slice,power_mw,58.4945
tps_slice,setup_slack_ns,0.011733
tps_slice,synth_cells,17692
tps_slice,timed_endpoints,12498
tps_slice,wire_length_um,172184
tps_slice_respin,bench_port_departures_per_kcycle,1000
tps_slice_respin,bench_slice_departures_per_kcycle,500
tps_slice_respin,cell_area_um2,2610.62
tps_slice_respin,core_area_um2,8460.86
tps_slice_respin,die_area_um2,8592.55
tps_slice_respin,excepted_endpoints,0
tps_slice_respin,exceptions,3
tps_slice_respin,hold_slack_ns,0.005832
tps_slice_respin,period_ns,1.111
tps_slice_respin,power_mw,58.4945
tps_slice_respin,setup_slack_ns,0.011737
tps_slice_respin,synth_cells,17774
tps_slice_respin,timed_endpoints,12502
tps_slice_respin,wire_length_um,172347
tps_top,bench_port_departures_per_kcycle,1000
tps_top,bench_slice_departures_per_kcycle,500
tps_top,cell_area_um2,3090.6
tps_top,core_area_um2,102555
tps_top,die_area_um2,103233
tps_top,die_aspect_ratio,2.63696
tps_top,excepted_endpoints,3755
tps_top,exceptions,16
tps_top,hold_slack_ns,0.005214
tps_top,max_delays_ns,1.111
tps_top,period_ns,1.111
tps_top,power_mw,484.889
tps_top,setup_slack_ns,0.012256
tps_top,synth_cells,8947
tps_top,timed_endpoints,20428
tps_top,wire_length_um,503839
tps_top_respin,bench_port_departures_per_kcycle,1000
tps_top_respin,bench_slice_departures_per_kcycle,500
tps_top_respin,cell_area_um2,3090.6
tps_top_respin,core_area_um2,102555
tps_top_respin,die_area_um2,103233
tps_top_respin,die_aspect_ratio,2.63696
tps_top_respin,excepted_endpoints,3755
tps_top_respin,exceptions,16
tps_top_respin,hold_slack_ns,0.005217
tps_top_respin,max_delays_ns,1.111
tps_top_respin,period_ns,1.111
tps_top_respin,power_mw,484.89
tps_top_respin,setup_slack_ns,0.012257
tps_top_respin,synth_cells,8951
tps_top_respin,timed_endpoints,20444
tps_top_respin,wire_length_um,503897
