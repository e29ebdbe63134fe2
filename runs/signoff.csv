name,figure,value
berwick_pac,bench_cycles,15346
berwick_pac,bench_hit_latency_cycles,7
berwick_pac,bench_hit_throughput_pct,100
berwick_pac,bench_miss_fill_interval_cycles,5.94
berwick_pac,bench_mixed_line_rate_pct,51.2
berwick_pac,cell_area_um2,11672.9
berwick_pac,core_area_um2,81687.4
berwick_pac,die_area_um2,84210.3
berwick_pac,excepted_endpoints,22964
berwick_pac,exceptions,35
berwick_pac,hold_slack_ns,0.003514
berwick_pac,max_delays_ns,11.943
berwick_pac,period_ns,0.943
berwick_pac,power_mw,187.692
berwick_pac,setup_slack_ns,-0.031642
berwick_pac,synth_cells,61870
berwick_pac,timed_endpoints,97691
berwick_pac,wire_length_um,1.35529e+06
