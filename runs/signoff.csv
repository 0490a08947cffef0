name,figure,value
tps_slice,bench_port_departures_per_kcycle,1000
tps_slice,bench_slice_departures_per_kcycle,500
tps_slice,cell_area_um2,2618.06
tps_slice,core_area_um2,8460.86
tps_slice,die_area_um2,8592.55
tps_slice,excepted_endpoints,0
tps_slice,exceptions,3
tps_slice,hold_slack_ns,0.003672
tps_slice,period_ns,1.111
tps_slice,power_mw,58.5198
tps_slice,setup_slack_ns,0.003684
tps_slice,synth_cells,17666
tps_slice,timed_endpoints,12498
tps_slice,wire_length_um,185462
tps_slice_respin,bench_port_departures_per_kcycle,1000
tps_slice_respin,bench_slice_departures_per_kcycle,500
tps_slice_respin,cell_area_um2,2622.96
tps_slice_respin,core_area_um2,8460.86
tps_slice_respin,die_area_um2,8592.55
tps_slice_respin,excepted_endpoints,0
tps_slice_respin,exceptions,3
tps_slice_respin,hold_slack_ns,0.005074
tps_slice_respin,period_ns,1.111
tps_slice_respin,power_mw,58.5033
tps_slice_respin,setup_slack_ns,0.013544
tps_slice_respin,synth_cells,17565
tps_slice_respin,timed_endpoints,12497
tps_slice_respin,wire_length_um,175909
tps_top,bench_port_departures_per_kcycle,1000
tps_top,bench_slice_departures_per_kcycle,500
tps_top,cell_area_um2,3081.89
tps_top,core_area_um2,102555
tps_top,die_area_um2,103233
tps_top,die_aspect_ratio,2.63696
tps_top,excepted_endpoints,3763
tps_top,exceptions,16
tps_top,hold_slack_ns,0.008459
tps_top,max_delays_ns,1.111
tps_top,period_ns,1.111
tps_top,power_mw,485.052
tps_top,setup_slack_ns,0.014912
tps_top,synth_cells,8870
tps_top,timed_endpoints,20421
tps_top,wire_length_um,511088
tps_top_respin,bench_port_departures_per_kcycle,1000
tps_top_respin,bench_slice_departures_per_kcycle,500
tps_top_respin,cell_area_um2,3081.89
tps_top_respin,core_area_um2,102555
tps_top_respin,die_area_um2,103233
tps_top_respin,die_aspect_ratio,2.63696
tps_top_respin,excepted_endpoints,3763
tps_top_respin,exceptions,16
tps_top_respin,hold_slack_ns,0.008436
tps_top_respin,max_delays_ns,1.111
tps_top_respin,period_ns,1.111
tps_top_respin,power_mw,485.054
tps_top_respin,setup_slack_ns,0.014912
tps_top_respin,synth_cells,8897
tps_top_respin,timed_endpoints,20437
tps_top_respin,wire_length_um,511137
