name,figure,value
ulc_part,bench_axi_transactions,958
ulc_part,bench_bist_cycles,2741
ulc_part,bench_combine_latency_cycles,22
ulc_part,bench_full_load_from_ns,5178
ulc_part,bench_full_load_to_ns,6805
ulc_part,bench_power_up_cycles,340
ulc_part,bench_random_snapshots,6666
ulc_part,bench_reset_cases,240
ulc_part,bench_snapshot_entries_checked,1024
ulc_part,bench_snapshot_readbacks,90
ulc_part,bench_snapshot_set_cycles,1278
ulc_part,bench_sweep_collisions,4
ulc_part,bench_symbol_cycles,26229
ulc_part,cell_area_um2,4490.45
ulc_part,core_area_um2,12353.8
ulc_part,die_area_um2,12841.5
ulc_part,excepted_endpoints,0
ulc_part,exceptions,2
ulc_part,hold_slack_ns,0.011636
ulc_part,period_ns,1.25
ulc_part,power_mw,27.2471
ulc_part,setup_slack_ns,0.027121
ulc_part,synth_cells,32904
ulc_part,timed_endpoints,12298
ulc_part,wire_length_um,161148
ulc_top,bench_axi_transactions,958
ulc_top,bench_bist_cycles,2741
ulc_top,bench_combine_latency_cycles,22
ulc_top,bench_full_load_from_ns,5178
ulc_top,bench_full_load_to_ns,6805
ulc_top,bench_power_up_cycles,340
ulc_top,bench_random_snapshots,6666
ulc_top,bench_reset_cases,240
ulc_top,bench_snapshot_entries_checked,1024
ulc_top,bench_snapshot_readbacks,90
ulc_top,bench_snapshot_set_cycles,1278
ulc_top,bench_sweep_collisions,4
ulc_top,bench_symbol_cycles,26229
ulc_top,cell_area_um2,3786.51
ulc_top,core_area_um2,75153.7
ulc_top,die_area_um2,76448.8
ulc_top,excepted_endpoints,42
ulc_top,exceptions,14
ulc_top,hold_slack_ns,0.005698
ulc_top,max_delays_ns,1.25
ulc_top,multicycles,3
ulc_top,period_ns,1.25
ulc_top,power_mw,134.846
ulc_top,setup_slack_ns,0.086526
ulc_top,synth_cells,21446
ulc_top,timed_endpoints,28204
ulc_top,wire_length_um,340469
