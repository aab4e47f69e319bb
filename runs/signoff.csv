name,figure,value
shumen_ule,bench_cycles,19297
shumen_ule,bench_nac_replay_ns,31.72
shumen_ule,bench_rx_mbyte_s,4665.7
shumen_ule,bench_tx_mbyte_s,4664.4
shumen_ule,cell_area_um2,8862.26
shumen_ule,core_area_um2,38529.7
shumen_ule,die_area_um2,38635.8
shumen_ule,excepted_endpoints,2268
shumen_ule,exceptions,31
shumen_ule,hold_slack_ns,0.006269
shumen_ule,max_delays_ns,0.833
shumen_ule,period_ns,0.8333
shumen_ule,power_mw,142.182
shumen_ule,setup_slack_ns,0.031308
shumen_ule,synth_cells,49997
shumen_ule,timed_endpoints,51668
shumen_ule,wire_length_um,309710
shumen_ule_bad_count,bench_cycles,19297
shumen_ule_bad_count,bench_nac_replay_ns,31.72
shumen_ule_bad_count,bench_rx_mbyte_s,4665.7
shumen_ule_bad_count,bench_tx_mbyte_s,4664.4
shumen_ule_bad_count,cell_area_um2,8884.31
shumen_ule_bad_count,core_area_um2,38529.7
shumen_ule_bad_count,die_area_um2,38635.8
shumen_ule_bad_count,excepted_endpoints,2292
shumen_ule_bad_count,exceptions,32
shumen_ule_bad_count,hold_slack_ns,0.006323
shumen_ule_bad_count,max_delays_ns,0.833
shumen_ule_bad_count,period_ns,0.8333
shumen_ule_bad_count,power_mw,142.25
shumen_ule_bad_count,setup_slack_ns,0.031803
shumen_ule_bad_count,synth_cells,50433
shumen_ule_bad_count,timed_endpoints,51674
shumen_ule_bad_count,wire_length_um,310871
