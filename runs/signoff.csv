name,figure,value
cabrera_exu,bench_conflict_interval_add_k2,4
cabrera_exu,bench_conflict_interval_add_same_source,2
cabrera_exu,bench_conflict_interval_dot_k1,2
cabrera_exu,bench_conflict_interval_dot_k2,4
cabrera_exu,bench_conflict_interval_dot_k2_same_ab,4
cabrera_exu,bench_conflict_interval_dot_k3,6
cabrera_exu,bench_conflict_interval_dotu_k2_ac,4
cabrera_exu,bench_conflict_interval_fit_even_pair,2
cabrera_exu,bench_conflict_interval_fit_odd_pair,2
cabrera_exu,bench_conflict_interval_fit_odd_pair_high,2
cabrera_exu,bench_conflict_interval_fit_three_sources,2
cabrera_exu,bench_conflict_interval_shfl_down_b_unread,2
cabrera_exu,bench_conflict_interval_shfl_idx_conflict,4
cabrera_exu,bench_conflict_interval_shfl_idx_k1,2
cabrera_exu,bench_conflict_interval_shfl_idx_same_ab,2
cabrera_exu,bench_cycles,7654
cabrera_exu,bench_load_interval_cycles,2.25
cabrera_exu,bench_macs_per_cycle,64
cabrera_exu,bench_others_ops_per_cycle,0.5
cabrera_exu,bench_shuffle_idx_interval_cycles,2
cabrera_exu,bench_shuffle_interval_cycles,2
cabrera_exu,bench_store_interval_cycles,5.5
cabrera_exu,bench_store_wait_cycles_return1,24
cabrera_exu,bench_store_wait_cycles_return6,24
cabrera_exu,cell_area_um2,5381.96
cabrera_exu,core_area_um2,110485
cabrera_exu,die_area_um2,113376
cabrera_exu,excepted_endpoints,12
cabrera_exu,exceptions,8
cabrera_exu,hold_slack_ns,0.006307
cabrera_exu,max_delays_ns,12.727
cabrera_exu,period_ns,0.909
cabrera_exu,power_mw,323.569
cabrera_exu,setup_slack_ns,0.02508
cabrera_exu,synth_cells,27391
cabrera_exu,timed_endpoints,34370
cabrera_exu,wire_length_um,358521
cabrera_exu-eco1,bench_compact_issue_interval,1
cabrera_exu-eco1,bench_compact_issue_interval_off,2
cabrera_exu-eco1,bench_compact_issue_interval_on,1
cabrera_exu-eco1,bench_conflict_interval_add_k2,4
cabrera_exu-eco1,bench_conflict_interval_add_same_source,2
cabrera_exu-eco1,bench_conflict_interval_dot_k1,2
cabrera_exu-eco1,bench_conflict_interval_dot_k2,4
cabrera_exu-eco1,bench_conflict_interval_dot_k2_same_ab,4
cabrera_exu-eco1,bench_conflict_interval_dot_k3,6
cabrera_exu-eco1,bench_conflict_interval_dotu_k2_ac,4
cabrera_exu-eco1,bench_conflict_interval_fit_even_pair,2
cabrera_exu-eco1,bench_conflict_interval_fit_odd_pair,1
cabrera_exu-eco1,bench_conflict_interval_fit_odd_pair_high,1
cabrera_exu-eco1,bench_conflict_interval_fit_three_sources,2
cabrera_exu-eco1,bench_conflict_interval_shfl_down_b_unread,2
cabrera_exu-eco1,bench_conflict_interval_shfl_idx_conflict,4
cabrera_exu-eco1,bench_conflict_interval_shfl_idx_k1,2
cabrera_exu-eco1,bench_conflict_interval_shfl_idx_same_ab,2
cabrera_exu-eco1,bench_cycles,7628
cabrera_exu-eco1,bench_load_interval_cycles,2.25
cabrera_exu-eco1,bench_macs_per_cycle,64
cabrera_exu-eco1,bench_others_ops_per_cycle,0.5
cabrera_exu-eco1,bench_shuffle_idx_interval_cycles,2
cabrera_exu-eco1,bench_shuffle_interval_cycles,2
cabrera_exu-eco1,bench_store_interval_cycles,5.5
cabrera_exu-eco1,bench_store_wait_cycles_return1,24
cabrera_exu-eco1,bench_store_wait_cycles_return6,24
cabrera_exu-eco1,cell_area_um2,5496.88
cabrera_exu-eco1,core_area_um2,110485
cabrera_exu-eco1,die_area_um2,113376
cabrera_exu-eco1,excepted_endpoints,12
cabrera_exu-eco1,exceptions,8
cabrera_exu-eco1,hold_slack_ns,0.007527
cabrera_exu-eco1,max_delays_ns,12.727
cabrera_exu-eco1,period_ns,0.909
cabrera_exu-eco1,power_mw,328.946
cabrera_exu-eco1,setup_slack_ns,0.006599
cabrera_exu-eco1,synth_cells,27848
cabrera_exu-eco1,timed_endpoints,34588
cabrera_exu-eco1,wire_length_um,376309
cabrera_exu-final,bench_compact_issue_interval,1
cabrera_exu-final,bench_conflict_interval_add_k2,4
cabrera_exu-final,bench_conflict_interval_add_same_source,2
cabrera_exu-final,bench_conflict_interval_dot_k1,2
cabrera_exu-final,bench_conflict_interval_dot_k2,4
cabrera_exu-final,bench_conflict_interval_dot_k2_same_ab,4
cabrera_exu-final,bench_conflict_interval_dot_k3,6
cabrera_exu-final,bench_conflict_interval_dotu_k2_ac,4
cabrera_exu-final,bench_conflict_interval_fit_even_pair,2
cabrera_exu-final,bench_conflict_interval_fit_odd_pair,1
cabrera_exu-final,bench_conflict_interval_fit_odd_pair_high,1
cabrera_exu-final,bench_conflict_interval_fit_three_sources,2
cabrera_exu-final,bench_conflict_interval_shfl_down_b_unread,2
cabrera_exu-final,bench_conflict_interval_shfl_idx_conflict,4
cabrera_exu-final,bench_conflict_interval_shfl_idx_k1,2
cabrera_exu-final,bench_conflict_interval_shfl_idx_same_ab,2
cabrera_exu-final,bench_cycles,7628
cabrera_exu-final,bench_load_interval_cycles,2.25
cabrera_exu-final,bench_macs_per_cycle,64
cabrera_exu-final,bench_others_ops_per_cycle,0.5
cabrera_exu-final,bench_shuffle_idx_interval_cycles,2
cabrera_exu-final,bench_shuffle_interval_cycles,2
cabrera_exu-final,bench_store_interval_cycles,5.5
cabrera_exu-final,bench_store_wait_cycles_return1,24
cabrera_exu-final,bench_store_wait_cycles_return6,24
cabrera_exu-final,cell_area_um2,5496.88
cabrera_exu-final,core_area_um2,110485
cabrera_exu-final,die_area_um2,113376
cabrera_exu-final,excepted_endpoints,12
cabrera_exu-final,exceptions,8
cabrera_exu-final,hold_slack_ns,0.007348
cabrera_exu-final,max_delays_ns,12.727
cabrera_exu-final,period_ns,0.909
cabrera_exu-final,power_mw,328.927
cabrera_exu-final,setup_slack_ns,0.007215
cabrera_exu-final,synth_cells,28300
cabrera_exu-final,timed_endpoints,34586
cabrera_exu-final,wire_length_um,373594
exu_shuffle,bench_conflict_interval_add_k2,4
exu_shuffle,bench_conflict_interval_add_same_source,2
exu_shuffle,bench_conflict_interval_dot_k1,2
exu_shuffle,bench_conflict_interval_dot_k2,4
exu_shuffle,bench_conflict_interval_dot_k2_same_ab,4
exu_shuffle,bench_conflict_interval_dot_k3,6
exu_shuffle,bench_conflict_interval_dotu_k2_ac,4
exu_shuffle,bench_conflict_interval_fit_even_pair,2
exu_shuffle,bench_conflict_interval_fit_odd_pair,2
exu_shuffle,bench_conflict_interval_fit_odd_pair_high,2
exu_shuffle,bench_conflict_interval_fit_three_sources,2
exu_shuffle,bench_conflict_interval_shfl_down_b_unread,2
exu_shuffle,bench_conflict_interval_shfl_idx_conflict,4
exu_shuffle,bench_conflict_interval_shfl_idx_k1,2
exu_shuffle,bench_conflict_interval_shfl_idx_same_ab,2
exu_shuffle,bench_cycles,7654
exu_shuffle,bench_load_interval_cycles,2.25
exu_shuffle,bench_macs_per_cycle,64
exu_shuffle,bench_others_ops_per_cycle,0.5
exu_shuffle,bench_shuffle_idx_interval_cycles,2
exu_shuffle,bench_shuffle_interval_cycles,2
exu_shuffle,bench_store_interval_cycles,5.5
exu_shuffle,cell_area_um2,3061.95
exu_shuffle,core_area_um2,5425.16
exu_shuffle,die_area_um2,6080.21
exu_shuffle,excepted_endpoints,0
exu_shuffle,exceptions,2
exu_shuffle,hold_slack_ns,0.009516
exu_shuffle,period_ns,0.909
exu_shuffle,power_mw,5.43964
exu_shuffle,setup_slack_ns,0.011315
exu_shuffle,synth_cells,17349
exu_shuffle,timed_endpoints,12394
exu_shuffle,wire_length_um,230008
exu_slice,bench_conflict_interval_add_k2,4
exu_slice,bench_conflict_interval_add_same_source,2
exu_slice,bench_conflict_interval_dot_k1,2
exu_slice,bench_conflict_interval_dot_k2,4
exu_slice,bench_conflict_interval_dot_k2_same_ab,4
exu_slice,bench_conflict_interval_dot_k3,6
exu_slice,bench_conflict_interval_dotu_k2_ac,4
exu_slice,bench_conflict_interval_fit_even_pair,2
exu_slice,bench_conflict_interval_fit_odd_pair,2
exu_slice,bench_conflict_interval_fit_odd_pair_high,2
exu_slice,bench_conflict_interval_fit_three_sources,2
exu_slice,bench_conflict_interval_shfl_down_b_unread,2
exu_slice,bench_conflict_interval_shfl_idx_conflict,4
exu_slice,bench_conflict_interval_shfl_idx_k1,2
exu_slice,bench_conflict_interval_shfl_idx_same_ab,2
exu_slice,bench_cycles,7654
exu_slice,bench_load_interval_cycles,2.25
exu_slice,bench_macs_per_cycle,64
exu_slice,bench_others_ops_per_cycle,0.5
exu_slice,bench_shuffle_idx_interval_cycles,2
exu_slice,bench_shuffle_interval_cycles,2
exu_slice,bench_store_interval_cycles,5.5
exu_slice,cell_area_um2,4150.39
exu_slice,core_area_um2,11866.5
exu_slice,die_area_um2,12934
exu_slice,excepted_endpoints,0
exu_slice,exceptions,2
exu_slice,hold_slack_ns,0.007194
exu_slice,period_ns,0.909
exu_slice,power_mw,75.6121
exu_slice,setup_slack_ns,0.01093
exu_slice,synth_cells,24038
exu_slice,timed_endpoints,22934
exu_slice,wire_length_um,236177
exu_slice-final,bench_compact_issue_interval,1
exu_slice-final,bench_conflict_interval_add_k2,4
exu_slice-final,bench_conflict_interval_add_same_source,2
exu_slice-final,bench_conflict_interval_dot_k1,2
exu_slice-final,bench_conflict_interval_dot_k2,4
exu_slice-final,bench_conflict_interval_dot_k2_same_ab,4
exu_slice-final,bench_conflict_interval_dot_k3,6
exu_slice-final,bench_conflict_interval_dotu_k2_ac,4
exu_slice-final,bench_conflict_interval_fit_even_pair,2
exu_slice-final,bench_conflict_interval_fit_odd_pair,1
exu_slice-final,bench_conflict_interval_fit_odd_pair_high,1
exu_slice-final,bench_conflict_interval_fit_three_sources,2
exu_slice-final,bench_conflict_interval_shfl_down_b_unread,2
exu_slice-final,bench_conflict_interval_shfl_idx_conflict,4
exu_slice-final,bench_conflict_interval_shfl_idx_k1,2
exu_slice-final,bench_conflict_interval_shfl_idx_same_ab,2
exu_slice-final,bench_cycles,7628
exu_slice-final,bench_load_interval_cycles,2.25
exu_slice-final,bench_macs_per_cycle,64
exu_slice-final,bench_others_ops_per_cycle,0.5
exu_slice-final,bench_shuffle_idx_interval_cycles,2
exu_slice-final,bench_shuffle_interval_cycles,2
exu_slice-final,bench_store_interval_cycles,5.5
exu_slice-final,cell_area_um2,4611.27
exu_slice-final,core_area_um2,11866.5
exu_slice-final,die_area_um2,12934
exu_slice-final,excepted_endpoints,0
exu_slice-final,exceptions,2
exu_slice-final,hold_slack_ns,0.009196
exu_slice-final,period_ns,0.909
exu_slice-final,power_mw,76.8756
exu_slice-final,setup_slack_ns,0.017939
exu_slice-final,synth_cells,26196
exu_slice-final,timed_endpoints,24862
exu_slice-final,wire_length_um,274783
