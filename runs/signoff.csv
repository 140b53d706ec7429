name,figure,value
bvh_encoder,bench_backpressure_recovered_beats_per_cycle,0.582
bvh_encoder,bench_backpressure_reference_beats_per_cycle,0.582
bvh_encoder,bench_cycles,12021
bvh_encoder,bench_input_beats_per_cycle,0.5882
bvh_encoder,bench_lanes,2
bvh_encoder,bench_one_triangle_block_end_cycles,90
bvh_encoder,bench_unshared_input_beats_per_cycle,0.5549
bvh_encoder,bench_unshared_lane_beats_per_cycle,0.2775
bvh_encoder,cell_area_um2,20780.9
bvh_encoder,core_area_um2,80919.6
bvh_encoder,die_area_um2,80919.6
bvh_encoder,excepted_endpoints,200
bvh_encoder,exceptions,14
bvh_encoder,hold_slack_ns,0.013376
bvh_encoder,lane_beats_per_cycle,0.2941
bvh_encoder,max_delays_ns,10.6944
bvh_encoder,period_ns,0.6944
bvh_encoder,power_mw,100.752
bvh_encoder,setup_slack_ns,0.016341
bvh_encoder,synth_cells,110406
bvh_encoder,timed_endpoints,129576
bvh_encoder,unshared_lane_beats_per_cycle,0.2775
bvh_encoder,wire_length_um,1.20389e+06
bvh_encoder_b0,bench_backpressure_recovered_beats_per_cycle,0.5806
bvh_encoder_b0,bench_backpressure_reference_beats_per_cycle,0.5806
bvh_encoder_b0,bench_cycles,12089
bvh_encoder_b0,bench_input_beats_per_cycle,0.5843
bvh_encoder_b0,bench_lanes,2
bvh_encoder_b0,bench_one_triangle_block_end_cycles,90
bvh_encoder_b0,bench_unshared_input_beats_per_cycle,0.5549
bvh_encoder_b0,bench_unshared_lane_beats_per_cycle,0.2775
bvh_encoder_b0,cell_area_um2,20781.6
bvh_encoder_b0,core_area_um2,80919.6
bvh_encoder_b0,die_area_um2,80919.6
bvh_encoder_b0,excepted_endpoints,200
bvh_encoder_b0,exceptions,14
bvh_encoder_b0,hold_slack_ns,0.013341
bvh_encoder_b0,lane_beats_per_cycle,0.29215
bvh_encoder_b0,max_delays_ns,10.6666
bvh_encoder_b0,period_ns,0.6666
bvh_encoder_b0,power_mw,103.496
bvh_encoder_b0,round_area_growth,1.00003
bvh_encoder_b0,round_changed_share,0.00315171
bvh_encoder_b0,setup_slack_ns,0.010978
bvh_encoder_b0,synth_cells,110406
bvh_encoder_b0,timed_endpoints,129576
bvh_encoder_b0,wire_length_um,1.20392e+06
bvh_encoder_b1,bench_backpressure_recovered_beats_per_cycle,0.5806
bvh_encoder_b1,bench_backpressure_reference_beats_per_cycle,0.5806
bvh_encoder_b1,bench_cycles,12089
bvh_encoder_b1,bench_input_beats_per_cycle,0.5843
bvh_encoder_b1,bench_lanes,2
bvh_encoder_b1,bench_one_triangle_block_end_cycles,90
bvh_encoder_b1,bench_unshared_input_beats_per_cycle,0.5549
bvh_encoder_b1,bench_unshared_lane_beats_per_cycle,0.2775
bvh_encoder_b1,cell_area_um2,20781.6
bvh_encoder_b1,core_area_um2,80919.6
bvh_encoder_b1,die_area_um2,80919.6
bvh_encoder_b1,excepted_endpoints,200
bvh_encoder_b1,exceptions,14
bvh_encoder_b1,hold_slack_ns,0.013339
bvh_encoder_b1,lane_beats_per_cycle,0.29215
bvh_encoder_b1,max_delays_ns,10.6666
bvh_encoder_b1,period_ns,0.6666
bvh_encoder_b1,power_mw,103.498
bvh_encoder_b1,setup_slack_ns,0.011277
bvh_encoder_b1,synth_cells,109566
bvh_encoder_b1,timed_endpoints,129576
bvh_encoder_b1,wire_length_um,1.20454e+06
