name,figure,value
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
exu_shuffle,bench_cycles,9010
exu_shuffle,bench_macs_per_cycle,64
exu_shuffle,bench_others_ops_per_cycle,0.5
exu_shuffle,bench_shuffle_interval_cycles,2
exu_shuffle,cell_area_um2,2978.42
exu_shuffle,core_area_um2,5361.71
exu_shuffle,die_area_um2,6013.03
exu_shuffle,excepted_endpoints,0
exu_shuffle,exceptions,2
exu_shuffle,hold_slack_ns,0.006061
exu_shuffle,period_ns,0.909
exu_shuffle,power_mw,2.50732
exu_shuffle,setup_slack_ns,0.01683
exu_shuffle,synth_cells,17138
exu_shuffle,timed_endpoints,12074
exu_shuffle,wire_length_um,209832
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
exu_slice,bench_cycles,9010
exu_slice,bench_macs_per_cycle,64
exu_slice,bench_others_ops_per_cycle,0.5
exu_slice,bench_shuffle_interval_cycles,2
exu_slice,cell_area_um2,4084.08
exu_slice,core_area_um2,11715.3
exu_slice,die_area_um2,12779.1
exu_slice,excepted_endpoints,0
exu_slice,exceptions,2
exu_slice,hold_slack_ns,0.002322
exu_slice,period_ns,0.909
exu_slice,power_mw,73.8027
exu_slice,setup_slack_ns,0.007199
exu_slice,synth_cells,23527
exu_slice,timed_endpoints,22654
exu_slice,wire_length_um,233039
