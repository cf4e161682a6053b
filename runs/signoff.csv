name,figure,value
l2_bank,bench_cycles,5469
l2_bank,bench_different_word_atomics_per_cycle,0.5
l2_bank,bench_read_hit_latency_cycles,9
l2_bank,bench_reads_per_cycle,8
l2_bank,bench_same_word_atomics_per_cycle,1
l2_bank,bench_shift_burst_end_ns,246.4
l2_bank,bench_shift_burst_start_ns,146.4
l2_bank,bench_workload_end_ns,4246
l2_bank,bench_workload_start_ns,103
l2_bank,cell_area_um2,3820.94
l2_bank,core_area_um2,20331.1
l2_bank,die_area_um2,20469.9
l2_bank,excepted_endpoints,0
l2_bank,exceptions,5
l2_bank,hold_slack_ns,0.010777
l2_bank,period_ns,0.943
l2_bank,power_mw,69.5574
l2_bank,setup_slack_ns,0.022654
l2_bank,synth_cells,23419
l2_bank,timed_endpoints,37779
l2_bank,wire_length_um,281143
