name,figure,value
bletilla_gts,bench_cascade_lateness_max,4111
bletilla_gts,bench_cascade_level1_cycles,2471
bletilla_gts,bench_cascade_level2_cycles,2892
bletilla_gts,bench_events_per_cycle,1.313
bletilla_gts,bench_expiries_per_cycle,0.275
bletilla_gts,bench_link_lateness_max,65
bletilla_gts,bench_link_notice_rate,1.07
bletilla_gts,bench_lock_peak,12
bletilla_gts,bench_rate_arm,1.595
bletilla_gts,bench_rate_arm_random,1.437
bletilla_gts,bench_rate_cancel,2.003
bletilla_gts,bench_rate_expire_bank,0.25
bletilla_gts,bench_rate_expire_spread,0.5
bletilla_gts,bench_rate_fill_full,1
bletilla_gts,bench_rate_fill_partial,1
bletilla_gts,bench_rate_fill_trig,2.001
bletilla_gts,bench_rate_mix,1.95
bletilla_gts,bench_rate_modify,1.031
bletilla_gts,bench_rate_modify_earlier,1.085
bletilla_gts,bench_rate_modify_keep,2.001
bletilla_gts,bench_rate_trig_disarm,1
bletilla_gts,bench_rate_trig_mark,1
bletilla_gts,bench_session_drain_cycles,3317
bletilla_gts,bench_session_time_lateness_max,332
bletilla_gts,cell_area_um2,18757.5
bletilla_gts,core_area_um2,48525.2
bletilla_gts,die_area_um2,49507.8
bletilla_gts,die_aspect,1.59265
bletilla_gts,excepted_endpoints,10808
bletilla_gts,exceptions,12
bletilla_gts,hold_slack_ns,0.003121
bletilla_gts,max_delays_ns,11.25
bletilla_gts,period_ns,1.25
bletilla_gts,power_mw,159.146
bletilla_gts,setup_slack_ns,0.006805
bletilla_gts,synth_cells,116631
bletilla_gts,timed_endpoints,78022
bletilla_gts,wire_length_um,1.12433e+06
bletilla_gts_eco_a,bench_cascade_lateness_max,5876
bletilla_gts_eco_a,bench_cascade_level1_cycles,3278
bletilla_gts_eco_a,bench_cascade_level2_cycles,3374
bletilla_gts_eco_a,bench_events_per_cycle,1.355
bletilla_gts_eco_a,bench_expiries_per_cycle,0.327
bletilla_gts_eco_a,bench_link_lateness_max,67
bletilla_gts_eco_a,bench_link_notice_rate,1.045
bletilla_gts_eco_a,bench_lock_peak,12
bletilla_gts_eco_a,bench_rate_arm,1.497
bletilla_gts_eco_a,bench_rate_cancel,2
bletilla_gts_eco_a,bench_rate_expire_bank,0.143
bletilla_gts_eco_a,bench_rate_expire_spread,0.5
bletilla_gts_eco_a,bench_rate_fill_full,1
bletilla_gts_eco_a,bench_rate_fill_partial,1
bletilla_gts_eco_a,bench_rate_fill_trig,2
bletilla_gts_eco_a,bench_rate_mix,1.882
bletilla_gts_eco_a,bench_rate_modify,0.649
bletilla_gts_eco_a,bench_rate_modify_earlier,0.72
bletilla_gts_eco_a,bench_rate_modify_keep,1.962
bletilla_gts_eco_a,bench_rate_trig_disarm,1
bletilla_gts_eco_a,bench_rate_trig_mark,1
bletilla_gts_eco_a,bench_session_drain_cycles,3582
bletilla_gts_eco_a,bench_session_time_lateness_max,393
bletilla_gts_eco_a,cell_area_um2,16189.1
bletilla_gts_eco_a,core_area_um2,48525.2
bletilla_gts_eco_a,die_area_um2,49507.8
bletilla_gts_eco_a,die_aspect,1.59265
bletilla_gts_eco_a,excepted_endpoints,10272
bletilla_gts_eco_a,exceptions,12
bletilla_gts_eco_a,hold_slack_ns,0.004107
bletilla_gts_eco_a,max_delays_ns,11.25
bletilla_gts_eco_a,period_ns,1.25
bletilla_gts_eco_a,power_mw,152.407
bletilla_gts_eco_a,setup_slack_ns,0.007551
bletilla_gts_eco_a,synth_cells,98096
bletilla_gts_eco_a,timed_endpoints,69946
bletilla_gts_eco_a,wire_length_um,995444
bletilla_gts_eco_b,bench_cascade_lateness_max,4111
bletilla_gts_eco_b,bench_cascade_level1_cycles,2471
bletilla_gts_eco_b,bench_cascade_level2_cycles,2892
bletilla_gts_eco_b,bench_events_per_cycle,1.313
bletilla_gts_eco_b,bench_expiries_per_cycle,0.275
bletilla_gts_eco_b,bench_link_lateness_max,65
bletilla_gts_eco_b,bench_link_notice_rate,1.07
bletilla_gts_eco_b,bench_lock_peak,12
bletilla_gts_eco_b,bench_rate_arm,1.595
bletilla_gts_eco_b,bench_rate_arm_random,1.437
bletilla_gts_eco_b,bench_rate_cancel,2.003
bletilla_gts_eco_b,bench_rate_expire_bank,0.25
bletilla_gts_eco_b,bench_rate_expire_spread,0.5
bletilla_gts_eco_b,bench_rate_fill_full,1
bletilla_gts_eco_b,bench_rate_fill_partial,1
bletilla_gts_eco_b,bench_rate_fill_trig,2.001
bletilla_gts_eco_b,bench_rate_mix,1.95
bletilla_gts_eco_b,bench_rate_modify,1.031
bletilla_gts_eco_b,bench_rate_modify_earlier,1.085
bletilla_gts_eco_b,bench_rate_modify_keep,2.001
bletilla_gts_eco_b,bench_rate_trig_disarm,1
bletilla_gts_eco_b,bench_rate_trig_mark,1
bletilla_gts_eco_b,bench_session_drain_cycles,3317
bletilla_gts_eco_b,bench_session_time_lateness_max,332
bletilla_gts_eco_b,cell_area_um2,18767.2
bletilla_gts_eco_b,core_area_um2,48525.2
bletilla_gts_eco_b,die_area_um2,49507.8
bletilla_gts_eco_b,die_aspect,1.59265
bletilla_gts_eco_b,excepted_endpoints,10834
bletilla_gts_eco_b,exceptions,12
bletilla_gts_eco_b,hold_slack_ns,0.003609
bletilla_gts_eco_b,max_delays_ns,11.25
bletilla_gts_eco_b,period_ns,1.25
bletilla_gts_eco_b,power_mw,159.163
bletilla_gts_eco_b,setup_slack_ns,0.006184
bletilla_gts_eco_b,synth_cells,116268
bletilla_gts_eco_b,timed_endpoints,78066
bletilla_gts_eco_b,wire_length_um,1.1266e+06
