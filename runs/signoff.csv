name,figure,value
filter_part,bench_hint_rate_pct,100
filter_part,bench_stash_latency_cycles,9
filter_part,bench_update_rate_pct,100
filter_part,cell_area_um2,5192.78
filter_part,core_area_um2,27626.4
filter_part,die_area_um2,28349.1
filter_part,excepted_endpoints,0
filter_part,exceptions,4
filter_part,hold_slack_ns,0.00116
filter_part,period_ns,0.833
filter_part,power_mw,121.407
filter_part,setup_slack_ns,0.000838
filter_part,synth_cells,26571
filter_part,timed_endpoints,23170
filter_part,wire_length_um,328076
filter_part_1300,bench_hint_rate_pct,99
filter_part_1300,bench_stash_latency_cycles,9
filter_part_1300,bench_update_rate_pct,100
filter_part_1300,cell_area_um2,4999.29
filter_part_1300,core_area_um2,27626.4
filter_part_1300,die_area_um2,28349.1
filter_part_1300,excepted_endpoints,0
filter_part_1300,exceptions,4
filter_part_1300,hold_slack_ns,0.000205
filter_part_1300,period_ns,0.769
filter_part_1300,power_mw,131.574
filter_part_1300,setup_slack_ns,0.001193
filter_part_1300,synth_cells,26396
filter_part_1300,timed_endpoints,23170
filter_part_1300,wire_length_um,346550
stash_slice,bench_hint_rate_pct,100
stash_slice,bench_stash_latency_cycles,9
stash_slice,bench_update_rate_pct,100
stash_slice,cell_area_um2,10747.4
stash_slice,core_area_um2,165039
stash_slice,die_area_um2,166805
stash_slice,excepted_endpoints,574
stash_slice,exceptions,15
stash_slice,hold_slack_ns,0.007644
stash_slice,max_delays_ns,10.833
stash_slice,period_ns,0.833
stash_slice,power_mw,544.796
stash_slice,setup_slack_ns,0.011602
stash_slice,synth_cells,53340
stash_slice,timed_endpoints,46217
stash_slice,wire_length_um,1.06312e+06
stash_slice_1300,bench_hint_rate_pct,99
stash_slice_1300,bench_stash_latency_cycles,9
stash_slice_1300,bench_update_rate_pct,100
stash_slice_1300,cell_area_um2,10649.5
stash_slice_1300,core_area_um2,165039
stash_slice_1300,die_area_um2,166805
stash_slice_1300,excepted_endpoints,574
stash_slice_1300,exceptions,15
stash_slice_1300,hold_slack_ns,0.002662
stash_slice_1300,max_delays_ns,10.769
stash_slice_1300,period_ns,0.769
stash_slice_1300,power_mw,591.163
stash_slice_1300,setup_slack_ns,0.004346
stash_slice_1300,synth_cells,50788
stash_slice_1300,timed_endpoints,46173
stash_slice_1300,wire_length_um,1.06563e+06
stash_slice_eco1,bench_hint_rate_pct,99
stash_slice_eco1,bench_stash_latency_cycles,9
stash_slice_eco1,bench_update_rate_pct,100
stash_slice_eco1,cell_area_um2,10767.9
stash_slice_eco1,core_area_um2,165039
stash_slice_eco1,die_area_um2,166805
stash_slice_eco1,excepted_endpoints,574
stash_slice_eco1,exceptions,15
stash_slice_eco1,hold_slack_ns,0.006772
stash_slice_eco1,max_delays_ns,10.833
stash_slice_eco1,period_ns,0.833
stash_slice_eco1,power_mw,545.446
stash_slice_eco1,setup_slack_ns,0.009617
stash_slice_eco1,synth_cells,51455
stash_slice_eco1,timed_endpoints,46147
stash_slice_eco1,wire_length_um,1.08936e+06
