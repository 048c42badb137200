name,figure,value
wpf_slice,bench_lane_burst_latency_cycles,14
wpf_slice,bench_slice_events_per_cycle,3.258
wpf_slice,bench_trigger_latency_cycles,40
wpf_slice,cell_area_um2,8401.39
wpf_slice,core_area_um2,19712.2
wpf_slice,die_area_um2,20943.9
wpf_slice,excepted_endpoints,0
wpf_slice,exceptions,3
wpf_slice,hold_slack_ns,0.001941
wpf_slice,period_ns,0.833
wpf_slice,power_mw,32.2159
wpf_slice,setup_slack_ns,0.004727
wpf_slice,synth_cells,37548
wpf_slice,timed_endpoints,63687
wpf_slice,wire_length_um,590750
wpf_top,bench_lane_burst_latency_cycles,14
wpf_top,bench_slice_events_per_cycle,3.258
wpf_top,bench_trigger_latency_cycles,40
wpf_top,cell_area_um2,4995.44
wpf_top,core_area_um2,134829
wpf_top,die_area_um2,136421
wpf_top,excepted_endpoints,514
wpf_top,exceptions,17
wpf_top,hold_slack_ns,0.005206
wpf_top,max_delays_ns,10.833
wpf_top,period_ns,0.833
wpf_top,power_mw,181.766
wpf_top,setup_slack_ns,0.005296
wpf_top,synth_cells,17841
wpf_top,timed_endpoints,40443
wpf_top,wire_length_um,1.21856e+06
