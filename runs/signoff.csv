name,figure,value
cre_slice,bench_adder_lanes,2
cre_slice,bench_bf16_beats_per_cycle,0.992
cre_slice,bench_burst_grants_per_cycle,1.61
cre_slice,bench_cycles,9657
cre_slice,bench_fp32_beats_per_cycle,1.9973
cre_slice,bench_grant_latency_cycles,3
cre_slice,bench_mixed_fp32_beats_per_cycle,2
cre_slice,bench_one_collective_beats_per_cycle,0.502
cre_slice,bench_saturated_share_ratio,3.085
cre_slice,bench_uniform_fp32_beats_per_cycle,1.65
cre_slice,cell_area_um2,4719.3
cre_slice,core_area_um2,18283.6
cre_slice,die_area_um2,18929.3
cre_slice,excepted_endpoints,6
cre_slice,exceptions,6
cre_slice,hold_slack_ns,0.007498
cre_slice,max_delays_ns,0.4715
cre_slice,period_ns,0.943
cre_slice,power_mw,27.8758
cre_slice,setup_slack_ns,0.006182
cre_slice,synth_cells,25028
cre_slice,timed_endpoints,24855
cre_slice,wire_length_um,254152
cre_slice_eco,bench_adder_lanes,2
cre_slice_eco,bench_bf16_beats_per_cycle,0.992
cre_slice_eco,bench_burst_grants_per_cycle,1.61
cre_slice_eco,bench_cycles,9657
cre_slice_eco,bench_fp32_beats_per_cycle,1.9973
cre_slice_eco,bench_grant_latency_cycles,3
cre_slice_eco,bench_mixed_fp32_beats_per_cycle,2
cre_slice_eco,bench_one_collective_beats_per_cycle,0.502
cre_slice_eco,bench_saturated_share_ratio,3.085
cre_slice_eco,bench_uniform_fp32_beats_per_cycle,1.65
cre_slice_eco,cell_area_um2,4727.4
cre_slice_eco,core_area_um2,18283.6
cre_slice_eco,die_area_um2,18929.3
cre_slice_eco,excepted_endpoints,6
cre_slice_eco,exceptions,6
cre_slice_eco,hold_slack_ns,0.006834
cre_slice_eco,max_delays_ns,0.4715
cre_slice_eco,period_ns,0.943
cre_slice_eco,power_mw,27.9511
cre_slice_eco,setup_slack_ns,0.007698
cre_slice_eco,synth_cells,25028
cre_slice_eco,timed_endpoints,24855
cre_slice_eco,wire_length_um,254196
