name,figure,value
rfh_port,bench_cached_rate_at_latency_102,18.24
rfh_port,bench_cached_rate_at_latency_64,16
rfh_port,bench_cached_rate_at_latency_86,16
rfh_port,bench_cached_rate_at_latency_87,16
rfh_port,bench_cached_rate_at_latency_88,16.09
rfh_port,bench_cached_rate_at_latency_90,16.38
rfh_port,bench_cached_rate_at_latency_94,17
rfh_port,bench_channel_busy_pct,100
rfh_port,bench_eighth_miss_rate_at_latency_102,18.42
rfh_port,bench_eighth_miss_rate_at_latency_64,16
rfh_port,bench_eighth_miss_rate_at_latency_78,16
rfh_port,bench_eighth_miss_rate_at_latency_82,16.04
rfh_port,bench_eighth_miss_rate_at_latency_83,16.15
rfh_port,bench_eighth_miss_rate_at_latency_90,16.89
rfh_port,bench_miss_block_2x2_cycles_per_tile,16
rfh_port,bench_miss_block_4x4_cycles_per_tile,16
rfh_port,bench_miss_column_cycles_per_tile,16
rfh_port,bench_miss_new_line_cycles_per_tile,16
rfh_port,bench_miss_rate_at_latency_32,16
rfh_port,bench_miss_rate_at_latency_64,16
rfh_port,bench_miss_rate_at_latency_78,16
rfh_port,bench_miss_rate_at_latency_82,16.09
rfh_port,bench_miss_rate_at_latency_83,16.25
rfh_port,bench_miss_rate_at_latency_90,17.42
rfh_port,bench_miss_two_planes_cycles_per_tile,16
rfh_port,bench_padded_constant_cycles_per_tile,16
rfh_port,bench_padded_raw_cycles_per_tile,16
rfh_port,bench_port_cycles_per_tile,16
rfh_port,cell_area_um2,4703.61
rfh_port,core_area_um2,6739.6
rfh_port,die_area_um2,7250.49
rfh_port,excepted_endpoints,2788
rfh_port,exceptions,18
rfh_port,hold_slack_ns,0.006138
rfh_port,max_delays_ns,0.937
rfh_port,period_ns,0.937
rfh_port,power_mw,6.19435
rfh_port,setup_slack_ns,0.049137
rfh_port,synth_cells,18707
rfh_port,timed_endpoints,32838
rfh_port,wire_length_um,131313
rfh_top,bench_channel_busy_pct,100
rfh_top,bench_port_cycles_per_tile,16
rfh_top,cell_area_um2,11440
rfh_top,core_area_um2,62044.3
rfh_top,die_area_um2,128631
rfh_top,excepted_endpoints,398
rfh_top,exceptions,18
rfh_top,hold_slack_ns,0.007835
rfh_top,max_delays_ns,0.937
rfh_top,period_ns,0.937
rfh_top,power_mw,174.182
rfh_top,setup_slack_ns,0.012761
rfh_top,synth_cells,47015
rfh_top,timed_endpoints,81394
rfh_top,wire_length_um,1.58583e+06
rfh_top_eco1,bench_channel_busy_pct,100
rfh_top_eco1,bench_port_cycles_per_tile,16
rfh_top_eco1,cell_area_um2,11440.7
rfh_top_eco1,core_area_um2,62044.3
rfh_top_eco1,die_area_um2,128631
rfh_top_eco1,excepted_endpoints,398
rfh_top_eco1,exceptions,18
rfh_top_eco1,hold_slack_ns,0.007835
rfh_top_eco1,max_delays_ns,0.937
rfh_top_eco1,period_ns,0.937
rfh_top_eco1,power_mw,174.182
rfh_top_eco1,setup_slack_ns,0.012814
rfh_top_eco1,synth_cells,47036
rfh_top_eco1,timed_endpoints,81394
rfh_top_eco1,wire_length_um,1.58585e+06
