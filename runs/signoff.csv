name,figure,value
bvh_encoder,bench_backpressure_recovered_beats_per_cycle,0.5007
bvh_encoder,bench_backpressure_reference_beats_per_cycle,0.5007
bvh_encoder,bench_cycles,14005
bvh_encoder,bench_input_beats_per_cycle,0.4975
bvh_encoder,bench_lanes,2
bvh_encoder,bench_one_triangle_block_end_cycles,92
bvh_encoder,bench_unshared_input_beats_per_cycle,0.3259
bvh_encoder,bench_unshared_lane_beats_per_cycle,0.1629
bvh_encoder,cell_area_um2,19372.9
bvh_encoder,core_area_um2,80919.6
bvh_encoder,die_area_um2,80919.6
bvh_encoder,excepted_endpoints,200
bvh_encoder,exceptions,14
bvh_encoder,hold_slack_ns,0.009617
bvh_encoder,lane_beats_per_cycle,0.24875
bvh_encoder,max_delays_ns,10.6944
bvh_encoder,period_ns,0.6944
bvh_encoder,power_mw,95.1527
bvh_encoder,setup_slack_ns,0.005025
bvh_encoder,synth_cells,96117
bvh_encoder,timed_endpoints,123630
bvh_encoder,wire_length_um,1.14918e+06
bvh_encoder_b0,bench_backpressure_recovered_beats_per_cycle,0.5007
bvh_encoder_b0,bench_backpressure_reference_beats_per_cycle,0.5007
bvh_encoder_b0,bench_cycles,14009
bvh_encoder_b0,bench_input_beats_per_cycle,0.4975
bvh_encoder_b0,bench_lanes,2
bvh_encoder_b0,bench_one_triangle_block_end_cycles,92
bvh_encoder_b0,bench_unshared_input_beats_per_cycle,0.3259
bvh_encoder_b0,bench_unshared_lane_beats_per_cycle,0.1629
bvh_encoder_b0,cell_area_um2,19374.4
bvh_encoder_b0,core_area_um2,80919.6
bvh_encoder_b0,die_area_um2,80919.6
bvh_encoder_b0,excepted_endpoints,200
bvh_encoder_b0,exceptions,14
bvh_encoder_b0,hold_slack_ns,0.009617
bvh_encoder_b0,lane_beats_per_cycle,0.24875
bvh_encoder_b0,max_delays_ns,10.6666
bvh_encoder_b0,period_ns,0.6666
bvh_encoder_b0,power_mw,97.8492
bvh_encoder_b0,round_area_growth,1.00008
bvh_encoder_b0,round_changed_share,0.00402542
bvh_encoder_b0,setup_slack_ns,0.008208
bvh_encoder_b0,synth_cells,96117
bvh_encoder_b0,timed_endpoints,123630
bvh_encoder_b0,wire_length_um,1.14921e+06
