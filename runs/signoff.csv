name,figure,value
filter_part,bench_hint_rate_pct,99
filter_part,bench_stash_latency_cycles,9
filter_part,bench_update_rate_pct,100
filter_part,cell_area_um2,5192.78
filter_part,core_area_um2,27626.4
filter_part,die_area_um2,28349.1
filter_part,excepted_endpoints,0
filter_part,exceptions,4
filter_part,hold_slack_ns,0.00116
filter_part,period_ns,0.833
filter_part,power_mw,121.442
filter_part,setup_slack_ns,0.000838
filter_part,synth_cells,26571
filter_part,timed_endpoints,23170
filter_part,wire_length_um,328076
