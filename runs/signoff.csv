name,figure,value
llc_tile,bench_full_queue_drain_cycles_per_miss,9.7
llc_tile,bench_hit_interval_cycles,5
llc_tile,bench_hit_latency_cycles,10
llc_tile,bench_link_rate_flits_per_cycle,0.6
llc_tile,bench_pass_latency_cycles,3
llc_tile,bench_pass_link_rate_flits_per_cycle,0.6
llc_tile,bench_pass_link_rate_two_vc_flits_per_cycle,0.81
llc_tile,bench_single_link_hit_interval_cycles,8.3
llc_tile,bench_vc1_rate_past_stalled_vc0_flits_per_cycle,0.2
llc_tile,cell_area_um2,13919.4
llc_tile,core_area_um2,85955.7
llc_tile,die_area_um2,88517.9
llc_tile,excepted_endpoints,232
llc_tile,exceptions,8
llc_tile,hold_slack_ns,0.002463
llc_tile,max_delays_ns,1
llc_tile,period_ns,1
llc_tile,power_mw,241.492
llc_tile,setup_slack_ns,-0.020913
llc_tile,synth_cells,65337
llc_tile,timed_endpoints,74906
llc_tile,wire_length_um,1.36134e+06
llc_tile_cos,bench_full_queue_drain_cycles_per_miss,9.7
llc_tile_cos,bench_hit_interval_cycles,5
llc_tile_cos,bench_hit_latency_cycles,10
llc_tile_cos,bench_link_rate_flits_per_cycle,0.6
llc_tile_cos,bench_pass_latency_cycles,3
llc_tile_cos,bench_pass_link_rate_flits_per_cycle,0.6
llc_tile_cos,bench_pass_link_rate_two_vc_flits_per_cycle,0.81
llc_tile_cos,bench_single_link_hit_interval_cycles,8.3
llc_tile_cos,bench_vc1_rate_past_stalled_vc0_flits_per_cycle,0.2
llc_tile_cos,cell_area_um2,14038.9
llc_tile_cos,core_area_um2,85955.7
llc_tile_cos,die_area_um2,88517.9
llc_tile_cos,excepted_endpoints,232
llc_tile_cos,exceptions,8
llc_tile_cos,hold_slack_ns,-0.005536
llc_tile_cos,max_delays_ns,1
llc_tile_cos,period_ns,1
llc_tile_cos,plan_utilization_pct,49.6644
llc_tile_cos,power_mw,242.706
llc_tile_cos,setup_slack_ns,-0.064927
llc_tile_cos,synth_cells,67934
llc_tile_cos,timed_endpoints,75646
llc_tile_cos,wire_length_um,1.469e+06
