name,figure,value
honshu_shd,bench_lanes,12
honshu_shd,bench_stream_cycles,3956
honshu_shd,bench_stream_gaussians,989
honshu_shd,cell_area_um2,11323.9
honshu_shd,core_area_um2,36627.3
honshu_shd,die_area_um2,38288
honshu_shd,excepted_endpoints,4778
honshu_shd,exceptions,10
honshu_shd,hold_slack_ns,0.011209
honshu_shd,lane_cycles_per_gaussian,48
honshu_shd,max_delays_ns,5.941
honshu_shd,period_ns,0.941
honshu_shd,power_mw,63.402
honshu_shd,setup_slack_ns,0.037741
honshu_shd,synth_cells,57156
honshu_shd,timed_endpoints,53863
honshu_shd,wire_length_um,505653
honshu_shd_1200,bench_lanes,12
honshu_shd_1200,bench_stream_cycles,3956
honshu_shd_1200,bench_stream_gaussians,989
honshu_shd_1200,cell_area_um2,11548.2
honshu_shd_1200,core_area_um2,36627.3
honshu_shd_1200,die_area_um2,38288
honshu_shd_1200,excepted_endpoints,3826
honshu_shd_1200,exceptions,10
honshu_shd_1200,hold_slack_ns,0.011724
honshu_shd_1200,lane_cycles_per_gaussian,48
honshu_shd_1200,max_delays_ns,5.833
honshu_shd_1200,period_ns,0.833
honshu_shd_1200,power_mw,73.7732
honshu_shd_1200,setup_slack_ns,0.035246
honshu_shd_1200,synth_cells,59231
honshu_shd_1200,timed_endpoints,54073
honshu_shd_1200,wire_length_um,503545
honshu_shd_r2,bench_lanes,12
honshu_shd_r2,bench_stream_cycles,3956
honshu_shd_r2,bench_stream_gaussians,989
honshu_shd_r2,cell_area_um2,11310.2
honshu_shd_r2,core_area_um2,36627.3
honshu_shd_r2,die_area_um2,38288
honshu_shd_r2,excepted_endpoints,4778
honshu_shd_r2,exceptions,10
honshu_shd_r2,hold_slack_ns,0.01196
honshu_shd_r2,lane_cycles_per_gaussian,48
honshu_shd_r2,max_delays_ns,5.941
honshu_shd_r2,period_ns,0.941
honshu_shd_r2,power_mw,63.9651
honshu_shd_r2,setup_slack_ns,0.034479
honshu_shd_r2,synth_cells,56597
honshu_shd_r2,timed_endpoints,53737
honshu_shd_r2,wire_length_um,508198
honshu_shd_r3,bench_lanes,12
honshu_shd_r3,bench_stream_cycles,3956
honshu_shd_r3,bench_stream_gaussians,989
honshu_shd_r3,cell_area_um2,11323.9
honshu_shd_r3,core_area_um2,36627.3
honshu_shd_r3,die_area_um2,38288
honshu_shd_r3,excepted_endpoints,4788
honshu_shd_r3,exceptions,10
honshu_shd_r3,hold_slack_ns,0.011209
honshu_shd_r3,lane_cycles_per_gaussian,48
honshu_shd_r3,max_delays_ns,5.941
honshu_shd_r3,period_ns,0.941
honshu_shd_r3,power_mw,63.402
honshu_shd_r3,setup_slack_ns,0.037741
honshu_shd_r3,synth_cells,56913
honshu_shd_r3,timed_endpoints,53869
honshu_shd_r3,wire_length_um,505768
