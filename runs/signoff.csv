name,figure,value
l2_bank,bench_atomic_run_mix_per_cycle,0.5
l2_bank,bench_cycles,5544
l2_bank,bench_different_word_atomics_per_cycle,0.5
l2_bank,bench_read_hit_latency_cycles,9
l2_bank,bench_reads_per_cycle,8
l2_bank,bench_reset_to_ready_edges,74
l2_bank,bench_same_word_atomics_per_cycle,1
l2_bank,bench_same_word_pair_atomics_per_cycle,0.57
l2_bank,bench_shift_burst_end_ns,246.4
l2_bank,bench_shift_burst_start_ns,146.4
l2_bank,bench_stalled_partner_answer_span_cycles,448
l2_bank,bench_stalled_partner_read_cycles,446
l2_bank,bench_workload_end_ns,3875
l2_bank,bench_workload_start_ns,103
l2_bank,cell_area_um2,3851.47
l2_bank,core_area_um2,20331.1
l2_bank,die_area_um2,20469.9
l2_bank,excepted_endpoints,0
l2_bank,exceptions,5
l2_bank,hold_slack_ns,0.011615
l2_bank,period_ns,0.943
l2_bank,power_mw,69.6353
l2_bank,setup_slack_ns,0.024677
l2_bank,synth_cells,23280
l2_bank,timed_endpoints,37793
l2_bank,wire_length_um,287813
solleret_l2,bench_atomic_run_mix_per_cycle,0.5
solleret_l2,bench_cycles,5544
solleret_l2,bench_different_word_atomics_per_cycle,0.5
solleret_l2,bench_read_hit_latency_cycles,9
solleret_l2,bench_reads_per_cycle,8
solleret_l2,bench_reset_to_ready_edges,74
solleret_l2,bench_same_word_atomics_per_cycle,1
solleret_l2,bench_same_word_pair_atomics_per_cycle,0.57
solleret_l2,bench_shift_burst_end_ns,246.4
solleret_l2,bench_shift_burst_start_ns,146.4
solleret_l2,bench_stalled_partner_answer_span_cycles,448
solleret_l2,bench_stalled_partner_read_cycles,446
solleret_l2,bench_workload_end_ns,3875
solleret_l2,bench_workload_start_ns,103
solleret_l2,cell_area_um2,11969.2
solleret_l2,core_area_um2,244356
solleret_l2,die_area_um2,246402
solleret_l2,excepted_endpoints,502
solleret_l2,exceptions,13
solleret_l2,hold_slack_ns,0.003338
solleret_l2,max_delays_ns,10.943
solleret_l2,period_ns,0.943
solleret_l2,power_mw,584.059
solleret_l2,setup_slack_ns,0.025383
solleret_l2,synth_cells,48425
solleret_l2,timed_endpoints,128704
solleret_l2,wire_length_um,2.21256e+06
