name,figure,value
bvh_encoder,bench_backpressure_recovered_beats_per_cycle,0.582
bvh_encoder,bench_backpressure_reference_beats_per_cycle,0.582
bvh_encoder,bench_cycles,12021
bvh_encoder,bench_input_beats_per_cycle,0.5882
bvh_encoder,bench_lanes,2
bvh_encoder,bench_one_triangle_block_end_cycles,90
bvh_encoder,bench_unshared_input_beats_per_cycle,0.5549
bvh_encoder,bench_unshared_lane_beats_per_cycle,0.2775
bvh_encoder,cell_area_um2,20854.9
bvh_encoder,core_area_um2,80919.6
bvh_encoder,die_area_um2,80919.6
bvh_encoder,excepted_endpoints,200
bvh_encoder,exceptions,14
bvh_encoder,hold_slack_ns,0.007595
bvh_encoder,lane_beats_per_cycle,0.2941
bvh_encoder,max_delays_ns,10.6944
bvh_encoder,period_ns,0.6944
bvh_encoder,power_mw,101.709
bvh_encoder,setup_slack_ns,0.019539
bvh_encoder,synth_cells,110601
bvh_encoder,timed_endpoints,129612
bvh_encoder,unshared_lane_beats_per_cycle,0.2775
bvh_encoder,wire_length_um,1.22872e+06
bvh_encoder_b0,bench_backpressure_recovered_beats_per_cycle,0.5806
bvh_encoder_b0,bench_backpressure_reference_beats_per_cycle,0.5806
bvh_encoder_b0,bench_cycles,12089
bvh_encoder_b0,bench_input_beats_per_cycle,0.5843
bvh_encoder_b0,bench_lanes,2
bvh_encoder_b0,bench_one_triangle_block_end_cycles,90
bvh_encoder_b0,bench_unshared_input_beats_per_cycle,0.5549
bvh_encoder_b0,bench_unshared_lane_beats_per_cycle,0.2775
bvh_encoder_b0,cell_area_um2,20856.3
bvh_encoder_b0,core_area_um2,80919.6
bvh_encoder_b0,die_area_um2,80919.6
bvh_encoder_b0,excepted_endpoints,200
bvh_encoder_b0,exceptions,14
bvh_encoder_b0,hold_slack_ns,0.007112
bvh_encoder_b0,lane_beats_per_cycle,0.29215
bvh_encoder_b0,max_delays_ns,10.6666
bvh_encoder_b0,period_ns,0.6666
bvh_encoder_b0,power_mw,104.485
bvh_encoder_b0,round_area_growth,1.00007
bvh_encoder_b0,round_changed_share,0.0022728
bvh_encoder_b0,setup_slack_ns,0.005747
bvh_encoder_b0,synth_cells,110601
bvh_encoder_b0,timed_endpoints,129612
bvh_encoder_b0,wire_length_um,1.22874e+06
bvh_encoder_b1,bench_backpressure_recovered_beats_per_cycle,0.5806
bvh_encoder_b1,bench_backpressure_reference_beats_per_cycle,0.5806
bvh_encoder_b1,bench_cycles,12089
bvh_encoder_b1,bench_input_beats_per_cycle,0.5843
bvh_encoder_b1,bench_lanes,2
bvh_encoder_b1,bench_one_triangle_block_end_cycles,90
bvh_encoder_b1,bench_unshared_input_beats_per_cycle,0.5549
bvh_encoder_b1,bench_unshared_lane_beats_per_cycle,0.2775
bvh_encoder_b1,cell_area_um2,20856.3
bvh_encoder_b1,core_area_um2,80919.6
bvh_encoder_b1,die_area_um2,80919.6
bvh_encoder_b1,excepted_endpoints,200
bvh_encoder_b1,exceptions,14
bvh_encoder_b1,hold_slack_ns,0.006857
bvh_encoder_b1,lane_beats_per_cycle,0.29215
bvh_encoder_b1,max_delays_ns,10.6666
bvh_encoder_b1,period_ns,0.6666
bvh_encoder_b1,power_mw,104.487
bvh_encoder_b1,setup_slack_ns,0.005747
bvh_encoder_b1,synth_cells,109610
bvh_encoder_b1,timed_endpoints,129612
bvh_encoder_b1,wire_length_um,1.22922e+06
