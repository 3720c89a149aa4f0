name,figure,value
grd_lane,bench_vis_per_kcycle,125
grd_lane,cell_area_um2,3751.13
grd_lane,core_area_um2,11007
grd_lane,die_area_um2,11099.5
grd_lane,excepted_endpoints,0
grd_lane,exceptions,2
grd_lane,hold_slack_ns,0.00865
grd_lane,period_ns,0.909
grd_lane,power_mw,31.4007
grd_lane,setup_slack_ns,0.024246
grd_lane,synth_cells,18576
grd_lane,timed_endpoints,18692
grd_lane,wire_length_um,232784
grd_merge,bench_vis_per_kcycle,125
grd_merge,cell_area_um2,4251.05
grd_merge,core_area_um2,17530.6
grd_merge,die_area_um2,17678
grd_merge,excepted_endpoints,0
grd_merge,exceptions,2
grd_merge,hold_slack_ns,0.007194
grd_merge,period_ns,0.909
grd_merge,power_mw,55.9131
grd_merge,setup_slack_ns,0.008422
grd_merge,synth_cells,21594
grd_merge,timed_endpoints,23322
grd_merge,wire_length_um,297707
grd_slice,bench_vis_per_kcycle,125
grd_slice,cell_area_um2,2411.15
grd_slice,core_area_um2,95111.1
grd_slice,die_area_um2,95878.1
grd_slice,excepted_endpoints,3448
grd_slice,exceptions,16
grd_slice,hold_slack_ns,0.018064
grd_slice,max_delays_ns,0.9
grd_slice,period_ns,0.909
grd_slice,power_mw,222.842
grd_slice,setup_slack_ns,0.038581
grd_slice,synth_cells,7841
grd_slice,timed_endpoints,14421
grd_slice,wire_length_um,400729
