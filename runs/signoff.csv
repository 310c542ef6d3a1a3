name,figure,value
rou_slice,bench_completion_mpps,846
rou_slice,bench_completion_mpps_slice0,895
rou_slice,bench_completion_mpps_slice1,878
rou_slice,bench_completion_mpps_slice2,846
rou_slice,bench_completion_mpps_slice3,866
rou_slice,bench_cycles,10480
rou_slice,bench_idle_cycles,2500
rou_slice,bench_idle_from_ns,936
rou_slice,bench_idle_to_ns,3714
rou_slice,bench_one_flow_mpps,300
rou_slice,bench_one_slice_mpps,458
rou_slice,bench_power_from_ns,896
rou_slice,bench_power_to_ns,4229
rou_slice,bench_release_latency_cycles,14
rou_slice,bench_release_latency_min_cycles,14
rou_slice,bench_release_mpps,900
rou_slice,bench_reread_completion_mpps,920
rou_slice,bench_steady_release_mpps,872
rou_slice,bench_steady_window_cycles,3000
rou_slice,cell_area_um2,4532.85
rou_slice,core_area_um2,11589.4
rou_slice,die_area_um2,12541.1
rou_slice,excepted_endpoints,0
rou_slice,exceptions,2
rou_slice,hold_slack_ns,0.012796
rou_slice,period_ns,1.111
rou_slice,power_mw,47.7112
rou_slice,setup_slack_ns,0.084202
rou_slice,synth_cells,24589
rou_slice,timed_endpoints,25982
rou_slice,wire_length_um,221237
rou_slice_1g,bench_completion_mpps,855
rou_slice_1g,bench_completion_mpps_slice0,873
rou_slice_1g,bench_completion_mpps_slice1,887
rou_slice_1g,bench_completion_mpps_slice2,855
rou_slice_1g,bench_completion_mpps_slice3,869
rou_slice_1g,bench_cycles,10673
rou_slice_1g,bench_idle_cycles,2500
rou_slice_1g,bench_idle_from_ns,880
rou_slice_1g,bench_idle_to_ns,3380
rou_slice_1g,bench_one_flow_mpps,300
rou_slice_1g,bench_one_slice_mpps,459
rou_slice_1g,bench_power_from_ns,845
rou_slice_1g,bench_power_to_ns,3845
rou_slice_1g,bench_release_latency_cycles,14
rou_slice_1g,bench_release_latency_min_cycles,14
rou_slice_1g,bench_release_mpps,900
rou_slice_1g,bench_reread_completion_mpps,920
rou_slice_1g,bench_steady_release_mpps,870
rou_slice_1g,bench_steady_window_cycles,3000
rou_slice_1g,cell_area_um2,4534.58
rou_slice_1g,core_area_um2,11589.4
rou_slice_1g,die_area_um2,12541.1
rou_slice_1g,excepted_endpoints,0
rou_slice_1g,exceptions,2
rou_slice_1g,hold_slack_ns,0.013576
rou_slice_1g,period_ns,1
rou_slice_1g,power_mw,50.5885
rou_slice_1g,setup_slack_ns,0.068848
rou_slice_1g,synth_cells,24390
rou_slice_1g,timed_endpoints,25982
rou_slice_1g,wire_length_um,218402
rou_slice_eco,bench_completion_mpps,846
rou_slice_eco,bench_completion_mpps_slice0,895
rou_slice_eco,bench_completion_mpps_slice1,878
rou_slice_eco,bench_completion_mpps_slice2,846
rou_slice_eco,bench_completion_mpps_slice3,866
rou_slice_eco,bench_cycles,10480
rou_slice_eco,bench_idle_cycles,2500
rou_slice_eco,bench_idle_from_ns,936
rou_slice_eco,bench_idle_to_ns,3714
rou_slice_eco,bench_one_flow_mpps,300
rou_slice_eco,bench_one_slice_mpps,458
rou_slice_eco,bench_power_from_ns,896
rou_slice_eco,bench_power_to_ns,4229
rou_slice_eco,bench_release_latency_cycles,14
rou_slice_eco,bench_release_latency_min_cycles,14
rou_slice_eco,bench_release_mpps,900
rou_slice_eco,bench_reread_completion_mpps,920
rou_slice_eco,bench_steady_release_mpps,872
rou_slice_eco,bench_steady_window_cycles,3000
rou_slice_eco,cell_area_um2,4690.62
rou_slice_eco,core_area_um2,11589.4
rou_slice_eco,die_area_um2,12541.1
rou_slice_eco,excepted_endpoints,0
rou_slice_eco,exceptions,2
rou_slice_eco,hold_slack_ns,0.010862
rou_slice_eco,period_ns,1.111
rou_slice_eco,power_mw,47.889
rou_slice_eco,setup_slack_ns,0.077268
rou_slice_eco,synth_cells,24589
rou_slice_eco,timed_endpoints,25980
rou_slice_eco,wire_length_um,222623
rou_top,bench_completion_mpps,846
rou_top,bench_completion_mpps_slice0,895
rou_top,bench_completion_mpps_slice1,878
rou_top,bench_completion_mpps_slice2,846
rou_top,bench_completion_mpps_slice3,866
rou_top,bench_cycles,10480
rou_top,bench_idle_cycles,2500
rou_top,bench_idle_from_ns,936
rou_top,bench_idle_to_ns,3714
rou_top,bench_one_flow_mpps,300
rou_top,bench_one_slice_mpps,458
rou_top,bench_power_from_ns,896
rou_top,bench_power_to_ns,4229
rou_top,bench_release_latency_cycles,14
rou_top,bench_release_latency_min_cycles,14
rou_top,bench_release_mpps,900
rou_top,bench_reread_completion_mpps,920
rou_top,bench_steady_release_mpps,872
rou_top,bench_steady_window_cycles,3000
rou_top,cell_area_um2,8358.9
rou_top,core_area_um2,80188.5
rou_top,die_area_um2,80503.8
rou_top,excepted_endpoints,204
rou_top,exceptions,9
rou_top,hold_slack_ns,0.015885
rou_top,max_delays_ns,1
rou_top,period_ns,1.111
rou_top,power_mw,223.602
rou_top,setup_slack_ns,0.097853
rou_top,synth_cells,37841
rou_top,timed_endpoints,54162
rou_top,wire_length_um,614777
rou_top_1g,bench_completion_mpps,855
rou_top_1g,bench_completion_mpps_slice0,873
rou_top_1g,bench_completion_mpps_slice1,887
rou_top_1g,bench_completion_mpps_slice2,855
rou_top_1g,bench_completion_mpps_slice3,869
rou_top_1g,bench_cycles,10673
rou_top_1g,bench_idle_cycles,2500
rou_top_1g,bench_idle_from_ns,880
rou_top_1g,bench_idle_to_ns,3380
rou_top_1g,bench_one_flow_mpps,300
rou_top_1g,bench_one_slice_mpps,459
rou_top_1g,bench_power_from_ns,845
rou_top_1g,bench_power_to_ns,3845
rou_top_1g,bench_release_latency_cycles,14
rou_top_1g,bench_release_latency_min_cycles,14
rou_top_1g,bench_release_mpps,900
rou_top_1g,bench_reread_completion_mpps,920
rou_top_1g,bench_steady_release_mpps,870
rou_top_1g,bench_steady_window_cycles,3000
rou_top_1g,cell_area_um2,8456.11
rou_top_1g,core_area_um2,80188.5
rou_top_1g,die_area_um2,80503.8
rou_top_1g,excepted_endpoints,204
rou_top_1g,exceptions,9
rou_top_1g,hold_slack_ns,0.015452
rou_top_1g,max_delays_ns,1
rou_top_1g,period_ns,1
rou_top_1g,power_mw,237.029
rou_top_1g,setup_slack_ns,0.053495
rou_top_1g,synth_cells,38952
rou_top_1g,timed_endpoints,54162
rou_top_1g,wire_length_um,640399
rou_top_eco,bench_completion_mpps,846
rou_top_eco,bench_completion_mpps_slice0,895
rou_top_eco,bench_completion_mpps_slice1,878
rou_top_eco,bench_completion_mpps_slice2,846
rou_top_eco,bench_completion_mpps_slice3,866
rou_top_eco,bench_cycles,10480
rou_top_eco,bench_idle_cycles,2500
rou_top_eco,bench_idle_from_ns,936
rou_top_eco,bench_idle_to_ns,3714
rou_top_eco,bench_one_flow_mpps,300
rou_top_eco,bench_one_slice_mpps,458
rou_top_eco,bench_power_from_ns,896
rou_top_eco,bench_power_to_ns,4229
rou_top_eco,bench_release_latency_cycles,14
rou_top_eco,bench_release_latency_min_cycles,14
rou_top_eco,bench_release_mpps,900
rou_top_eco,bench_reread_completion_mpps,920
rou_top_eco,bench_steady_release_mpps,872
rou_top_eco,bench_steady_window_cycles,3000
rou_top_eco,cell_area_um2,8610.93
rou_top_eco,core_area_um2,80188.5
rou_top_eco,die_area_um2,80503.8
rou_top_eco,excepted_endpoints,200
rou_top_eco,exceptions,9
rou_top_eco,hold_slack_ns,0.014744
rou_top_eco,max_delays_ns,1
rou_top_eco,period_ns,1.111
rou_top_eco,power_mw,224.793
rou_top_eco,setup_slack_ns,0.066768
rou_top_eco,synth_cells,38019
rou_top_eco,timed_endpoints,54148
rou_top_eco,wire_length_um,631908
