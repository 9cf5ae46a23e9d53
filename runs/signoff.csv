name,figure,value
lme_quad,bench_accepted_word_ratio,1
lme_quad,bench_lane_latency_cycles,4
lme_quad,bench_lane_latency_spread_cycles,0
lme_quad,bench_min_dwell_stall_cycles,0
lme_quad,bench_result_latency_cycles,570
lme_quad,cell_area_um2,4294.31
lme_quad,core_area_um2,17740.5
lme_quad,die_area_um2,17923.4
lme_quad,excepted_endpoints,1404
lme_quad,exceptions,12
lme_quad,hold_slack_ns,0.010648
lme_quad,max_delays_ns,3.941
lme_quad,period_ns,0.94117
lme_quad,power_mw,36.7176
lme_quad,setup_slack_ns,0.013215
lme_quad,synth_cells,21780
lme_quad,timed_endpoints,21684
lme_quad,wire_length_um,229822
