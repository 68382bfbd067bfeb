name,figure,value
ulc_part,bench_axi_transactions,958
ulc_part,bench_bist_cycles,2741
ulc_part,bench_combine_latency_cycles,22
ulc_part,bench_full_load_from_ns,5183
ulc_part,bench_full_load_to_ns,6810
ulc_part,bench_power_up_cycles,340
ulc_part,bench_random_snapshots,6060
ulc_part,bench_reset_cases,240
ulc_part,bench_snapshot_entries_checked,1024
ulc_part,bench_snapshot_readbacks,90
ulc_part,bench_snapshot_set_cycles,1278
ulc_part,bench_symbol_cycles,26229
ulc_part,cell_area_um2,4449.12
ulc_part,core_area_um2,11831.8
ulc_part,die_area_um2,12310.4
ulc_part,excepted_endpoints,0
ulc_part,exceptions,2
ulc_part,hold_slack_ns,0.005067
ulc_part,period_ns,1.25
ulc_part,power_mw,27.8834
ulc_part,setup_slack_ns,0.040746
ulc_part,synth_cells,33872
ulc_part,timed_endpoints,12250
ulc_part,wire_length_um,161716
