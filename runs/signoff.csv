name,figure,value
lme_quad,bench_accepted_word_ratio,1
lme_quad,bench_lane_latency_cycles,4
lme_quad,bench_lane_latency_spread_cycles,0
lme_quad,bench_min_dwell_stall_cycles,0
lme_quad,bench_result_latency_cycles,570
lme_quad,cell_area_um2,4275.88
lme_quad,core_area_um2,17740.5
lme_quad,die_area_um2,17923.4
lme_quad,excepted_endpoints,1404
lme_quad,exceptions,12
lme_quad,hold_slack_ns,0.009407
lme_quad,max_delays_ns,3.941
lme_quad,period_ns,0.94117
lme_quad,power_mw,36.8116
lme_quad,setup_slack_ns,0.015549
lme_quad,synth_cells,21780
lme_quad,timed_endpoints,21684
lme_quad,wire_length_um,229193
lme_quad_eco,bench_accepted_word_ratio,1
lme_quad_eco,bench_lane_latency_cycles,4
lme_quad_eco,bench_lane_latency_spread_cycles,0
lme_quad_eco,bench_min_dwell_stall_cycles,0
lme_quad_eco,bench_result_latency_cycles,574
lme_quad_eco,cell_area_um2,4350.99
lme_quad_eco,core_area_um2,17740.5
lme_quad_eco,die_area_um2,17923.4
lme_quad_eco,excepted_endpoints,1414
lme_quad_eco,exceptions,12
lme_quad_eco,hold_slack_ns,0.00887
lme_quad_eco,max_delays_ns,3.941
lme_quad_eco,period_ns,0.94117
lme_quad_eco,power_mw,37.0243
lme_quad_eco,setup_slack_ns,0.015549
lme_quad_eco,synth_cells,21960
lme_quad_eco,timed_endpoints,21877
lme_quad_eco,wire_length_um,239592
lme_top,bench_accepted_word_ratio,1
lme_top,bench_lane_latency_cycles,4
lme_top,bench_lane_latency_spread_cycles,0
lme_top,bench_min_dwell_stall_cycles,0
lme_top,bench_result_latency_cycles,570
lme_top,cell_area_um2,5233.68
lme_top,core_area_um2,105083
lme_top,die_area_um2,105291
lme_top,excepted_endpoints,4568
lme_top,exceptions,8
lme_top,hold_slack_ns,0.008699
lme_top,max_delays_ns,3
lme_top,period_ns,0.94117
lme_top,power_mw,174.992
lme_top,setup_slack_ns,0.00601
lme_top,synth_cells,21742
lme_top,timed_endpoints,27965
lme_top,wire_length_um,408041
lme_top_eco,bench_accepted_word_ratio,1
lme_top_eco,bench_lane_latency_cycles,4
lme_top_eco,bench_lane_latency_spread_cycles,0
lme_top_eco,bench_min_dwell_stall_cycles,0
lme_top_eco,bench_result_latency_cycles,574
lme_top_eco,cell_area_um2,5233.68
lme_top_eco,core_area_um2,105083
lme_top_eco,die_area_um2,105291
lme_top_eco,excepted_endpoints,4568
lme_top_eco,exceptions,8
lme_top_eco,hold_slack_ns,0.008699
lme_top_eco,max_delays_ns,3
lme_top_eco,period_ns,0.94117
lme_top_eco,power_mw,175.841
lme_top_eco,setup_slack_ns,0.00601
lme_top_eco,synth_cells,21742
lme_top_eco,timed_endpoints,27965
lme_top_eco,wire_length_um,408041
