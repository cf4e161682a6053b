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
l2_bank,cell_area_um2,3812.68
l2_bank,core_area_um2,20331.1
l2_bank,die_area_um2,20469.9
l2_bank,excepted_endpoints,0
l2_bank,exceptions,5
l2_bank,hold_slack_ns,0.011183
l2_bank,period_ns,0.943
l2_bank,power_mw,69.3028
l2_bank,setup_slack_ns,0.034465
l2_bank,synth_cells,23419
l2_bank,timed_endpoints,37779
l2_bank,wire_length_um,280098
solleret_l2,bench_cycles,5469
solleret_l2,bench_different_word_atomics_per_cycle,0.5
solleret_l2,bench_read_hit_latency_cycles,9
solleret_l2,bench_reads_per_cycle,8
solleret_l2,bench_same_word_atomics_per_cycle,1
solleret_l2,bench_shift_burst_end_ns,246.4
solleret_l2,bench_shift_burst_start_ns,146.4
solleret_l2,bench_workload_end_ns,4246
solleret_l2,bench_workload_start_ns,103
solleret_l2,cell_area_um2,11909.7
solleret_l2,core_area_um2,244356
solleret_l2,die_area_um2,246402
solleret_l2,excepted_endpoints,508
solleret_l2,exceptions,13
solleret_l2,hold_slack_ns,0.003477
solleret_l2,max_delays_ns,10.943
solleret_l2,period_ns,0.943
solleret_l2,power_mw,580.965
solleret_l2,setup_slack_ns,0.011627
solleret_l2,synth_cells,47779
solleret_l2,timed_endpoints,128676
solleret_l2,wire_length_um,2.25357e+06
