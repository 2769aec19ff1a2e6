name,figure,value
cre_slice,bench_adder_lanes,2
cre_slice,bench_bf16_beats_per_cycle,0.992
cre_slice,bench_burst_grants_per_cycle,1.614
cre_slice,bench_cycles,9657
cre_slice,bench_fp32_beats_per_cycle,1.9973
cre_slice,bench_grant_latency_cycles,3
cre_slice,bench_mixed_fp32_beats_per_cycle,2
cre_slice,bench_one_collective_beats_per_cycle,0.502
cre_slice,bench_saturated_share_ratio,3.085
cre_slice,bench_uniform_fp32_beats_per_cycle,1.65
cre_slice,cell_area_um2,4712.4
cre_slice,core_area_um2,18283.6
cre_slice,die_area_um2,18929.3
cre_slice,excepted_endpoints,6
cre_slice,exceptions,6
cre_slice,hold_slack_ns,0.003438
cre_slice,max_delays_ns,0.4715
cre_slice,period_ns,0.943
cre_slice,power_mw,27.7719
cre_slice,setup_slack_ns,0.020437
cre_slice,synth_cells,25116
cre_slice,timed_endpoints,24831
cre_slice,wire_length_um,226627
