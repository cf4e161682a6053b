run,level,rtl,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,route_overflow,drc_markers,cell_area_um2,record
route_e206ada,l2_bank,e206ada,detailed route; sign-off slack electrical clocks,-55.1,-157.8,-16.8,106,3 router,3949.5,runs/l2_bank/route_e206ada.rst
signoff_cb34023,l2_bank,cb34023,whole sign-off,35.5,0.0,10.2,3,3 router; 34 deck (45 of 225 windows),3807.2,runs/l2_bank/signoff_cb34023.rst
scan_en_cb34023,l2_bank,cb34023,detailed route; sign-off slack electrical clocks routing,25.8,0.0,10.0,5,3 router,3841.3,runs/l2_bank/scan_en_cb34023.rst
route_global_6b42b92,solleret_l2,5a763fa,global route stopped on congestion (GRT-0116); placed setup and clock tree,-9.4,-110.6,-1.3,194847,not routed,8622.4,runs/solleret_l2/route_global_6b42b92.rst
signoff_6b42b92,l2_bank,5a763fa,whole sign-off; fails mutants and record,57.1,0.0,9.7,0,0 router; 0 deck (45 of 225 windows),3811.7,runs/l2_bank/signoff_6b42b92.rst
shift_ir_6b42b92,l2_bank,5a763fa,sign-off power and ir on the shift workload; 9.59 mW and 0.15% drop,,,,,,,runs/l2_bank/signoff_6b42b92.rst
signoff_top_6b42b92,solleret_l2,5a763fa,whole sign-off on the unrouted top; 7 passed; layout checks stop on the missing final DEF,,,,,,,runs/solleret_l2/route_global_6b42b92.rst
route_4ec021e,solleret_l2,5a763fa,detailed route; 10486 router violations; extraction refused,-249.2,-39950.8,-41.1,24802,10486 router,,runs/solleret_l2/floorplan_4ec021e.rst
signoff_7d557a2,solleret_l2,5a763fa,whole sign-off on the routed top; timing and layout items open,-283.1,,-0.1,7377,44 router; 6330 deck (512 of 2556 windows),11526.1,runs/solleret_l2/floorplan_4ec021e.rst
route_ae09406,solleret_l2,e56f4f0,final; 0 router violations; flat timing func SS -31.6 and shift/capture hold -83.7,-20.4,-40.9,7.8,8320,0 router,,runs/solleret_l2/route_e56f4f0.rst
eco_05d6012,solleret_l2,e56f4f0,final after the functional ECO; sign-off stopped after lvs and grid,4.7,0.0,7.8,8320,0 router; 6113 M4.W.3 and 20 V1.S.3 deck (512 of 2556 windows),,runs/solleret_l2/route_e56f4f0.rst
final_d82753d,solleret_l2,e56f4f0,final after the test-mode and functional ECOs; flat timing func SS -2.3 and capture SS hold -10.3,4.6,0.0,0.2,8426,0 router,11969.9,runs/solleret_l2/route_e56f4f0.rst
signoff_l2_bank_e56f4f0,l2_bank,e56f4f0,whole sign-off on the layout of 6b42b92 (build of 05d6012) with the bench of e56f4f0; OPEN on mutants (24 of 30),57.1,0.0,9.7,3,0 deck (45 of 225 windows),3811.7,runs/l2_bank/signoff_6b42b92.rst
signoff_d82753d,solleret_l2,e56f4f0,whole sign-off on the routed top (partial at landing); 17 passed; drc slack electrical open or failed,-8.4,-22.8,-108.1,8426,6167 deck (512 of 2556 windows),11969.9,runs/solleret_l2/route_e56f4f0.rst
signoff_l2_bank_7ac4c8e,l2_bank,e56f4f0,whole sign-off on the layout of flow 7ac4c8e (final DEF b5e39bd65a48993a) with the bench of 014338c; OPEN on mutants (25 of 30); shift run 9.57 mW and 0.16% drop,22.7,0.0,10.8,,0 deck (45 of 225 windows),3820.9,runs/solleret_l2/closure_1136bc6.rst
final_7ac4c8e,solleret_l2,e56f4f0,final after both ECOs; repair on every net in the ECO; stopped there,-260.4,-7565.5,9.6,,2939 router,12078.6,runs/solleret_l2/closure_1136bc6.rst
final_1136bc6,solleret_l2,e56f4f0,final after both ECOs; flat timing func SS -6.2 and capture FF hold -9.3; whole sign-off stopped after lvs,10.0,0.0,4.5,8156,0 router,12004.5,runs/solleret_l2/closure_1136bc6.rst
final_f482228,solleret_l2,e56f4f0,final after both ECOs; flat timing func SS +6.6 and func FF hold -0.4 and capture FF hold -3.5; 32 of 32 chains flushed,25.1,0.0,0.2,7647,0 router,12012.4,runs/solleret_l2/closure_1136bc6.rst
signoff_f482228,solleret_l2,e56f4f0,whole sign-off on the routed top (partial at the time of writing); 15 passed; drc electrical slack open,12.6,0.0,-26.8,7647,26 deck (512 of 2556 windows),12012.4,runs/solleret_l2/closure_1136bc6.rst
slack_e865d59,solleret_l2,e56f4f0,sign-off slack and electrical alone on the routed top; 53 of 54 slack items pass; func FF hold -4.0 on 8 endpoints; 5 slew pins,14.6,0.0,-4.0,7647,,,runs/solleret_l2/closure_1136bc6.rst
shift_ir_f482228,solleret_l2,e56f4f0,sign-off power and ir on the shift workload; 16.0 mW and 0.89% drop,,,,,,,runs/solleret_l2/closure_1136bc6.rst
signoff_4415245,l2_bank,e56f4f0,whole sign-off PASS (27 passed; mutants 26 of 30),22.7,0.0,10.8,216,0 router; deck passed (45 of 225 windows),3820.9,runs/l2_bank/signoff_4415245.rst
final_4415245,solleret_l2,e56f4f0,final after both ECOs; ECO route in up to four rounds,21.8,0.0,0.9,4894,44 router,,runs/solleret_l2/closure_7ef6583.rst
final_fd2699b,solleret_l2,e56f4f0,final after both ECOs; ECO route whole on the old guides; 7 slew pins,8.6,0.0,0.1,4894,18 router,12048.8,runs/solleret_l2/closure_7ef6583.rst
final_7ef6583,solleret_l2,e56f4f0,final after both ECOs; limit repair on the second global route; no pin over a limit,18.1,0.0,1.1,4894,0 router,12056.6,runs/solleret_l2/closure_7ef6583.rst
final_6faecb9,solleret_l2,e56f4f0,final after both ECOs; hold repaired to 4 ps and port paths to 8 ps,18.1,0.0,4.3,4894,0 router,,runs/solleret_l2/closure_7ef6583.rst
signoff_6faecb9,solleret_l2,e56f4f0,whole sign-off (partial at the time of writing); 19 passed; slack fails by 0.5 ps of hold at u_release.rel_ack[46],16.3,0.0,-0.5,4894,0 router; deck passed (512 of 2556 windows),,runs/solleret_l2/closure_7ef6583.rst
final_35cfb40,solleret_l2,e56f4f0,final after both ECOs; u_release.rel_ack[46] padded by name,18.1,0.0,4.3,4894,0 router,,runs/solleret_l2/closure_7ef6583.rst
slack_35cfb40,solleret_l2,e56f4f0,sign-off slack and electrical alone on the routed top; 54 of 54 slack items pass,16.2,0.0,2.1,4894,,,runs/solleret_l2/closure_7ef6583.rst
signoff_35cfb40,solleret_l2,e56f4f0,whole sign-off; 23 passed; fails ir (4.47% VDD and 6.11% VSS functional) and levels; audits of clocks sdc constrained exceptions timed out,16.2,0.0,2.1,,0 router; deck passed,,runs/solleret_l2/signoff_35cfb40.rst
ir_35cfb40,solleret_l2,e56f4f0,sign-off power and ir alone on a rebuild of 35cfb40; functional drop 4.52% VDD and 6.20% VSS in the third channel,,,,,,,runs/solleret_l2/ir_6da0bb5.rst
ir_6da0bb5,solleret_l2,e56f4f0,sign-off power and ir alone with two M7 pairs in each channel; 2.10% VDD and 2.02% VSS,18.0,0.0,4.3,,0 router,,runs/solleret_l2/ir_6da0bb5.rst
signoff_b14169c,solleret_l2,e56f4f0,whole sign-off with decap fill (stopped in its audits); 22 passed; slack fails hold in capture at FF by 0.2 ps on cu4_req_mask[0],19.8,0.0,-0.2,,0 router; deck passed,,runs/solleret_l2/signoff_7caeacd.rst
signoff_7caeacd,solleret_l2,e56f4f0,whole sign-off; 28 passed; fails clocks on the test clock's port skew (168 ps in shift and 232 ps in capture against 125 ps),7.7,0.0,3.8,,0 router; deck passed,12004,runs/solleret_l2/signoff_7caeacd.rst
signoff_4b7384f,solleret_l2,e56f4f0,whole sign-off (stopped once slack failed); slack fails hold in capture at SS by 5.9 ps on cu4_req_data[53],20.1,0.0,-5.9,,0 router,,runs/solleret_l2/signoff_d9affdc.rst
ir_120d9ce,solleret_l2,e56f4f0,sign-off power ir grid routing with bumps in a checkerboard; 2.21% VDD and 2.00% VSS; partitions 1.42% and 1.63%,19.1,0.0,4.3,,0 router,,runs/solleret_l2/ir_checker.rst
ir_482b555,l2_bank,e56f4f0,sign-off power ir slack grid routing drc with macros and M5 under the M7 landings; 0.28% VDD and 0.46% VSS,34.5,0.0,11.2,,0 router; deck passed,,runs/l2_bank/ir_grid.rst
signoff_ce15d78,solleret_l2,e56f4f0,bank whole sign-off PASS; top whole sign-off stopped once slack failed hold at cu0_req_addr[25] by 8.4 ps; summed IR 1.88% and 2.08%,19.7,0.0,-8.4,,0 router,,runs/solleret_l2/grid_ce15d78.rst
signoff_d9affdc,solleret_l2,e56f4f0,whole sign-off; 28 passed; every design check passes; clocks and record fail only on stale pending rows,22.1,0.0,4.3,,0 router; deck passed,12015,runs/solleret_l2/signoff_d9affdc.rst
signoff_23e5a01,solleret_l2,e56f4f0,whole sign-off PASS; 29 passed,22.1,0.0,4.3,,0 router; deck passed,12015,runs/solleret_l2/signoff_d9affdc.rst
slack_35b0cf6,solleret_l2,e56f4f0,sign-off slack PASS 54 of 54 and power ir PASS on the combined IR trial with port hold repaired to 21 ps; summed IR 1.88% and 2.08%,15.8,0.0,2.4,,0 router,,runs/solleret_l2/grid_ce15d78.rst
release_0c4eda7,l2_bank,e56f4f0,release run from an empty build; whole sign-off PASS; 27 passed,34.5,0.0,11.2,,0 router,3812.7,runs/solleret_l2/signoff_8a035da.rst
release_0c4eda7,solleret_l2,e56f4f0,release run from an empty build; whole sign-off PASS; 29 passed; summed IR 2.394% and 2.082%; flat timing met,11.6,0.0,3.5,,0 router; deck passed,11910,runs/solleret_l2/signoff_8a035da.rst
signoff_2ab1562,l2_bank,2ab1562,whole sign-off PASS; 27 passed; flow 0c60b85 and every later flow give the same bank layout,24.7,0.0,11.6,,0 router,3851.5,runs/solleret_l2/signoff_c410624.rst
flow_0c60b85,solleret_l2,2ab1562,whole sign-off stopped early; crossings fail (chain end on u_apb.cmd_inject_banks_q) and ir fail (2.68% VDD and 2.71% VSS in the east strip); slack passes; flat timing func -6.7 and capture -34.2 at SS; flow figures,20.0,0.0,5.1,2888,0 router,,runs/solleret_l2/signoff_c410624.rst
flow_d0927e8,solleret_l2,2ab1562,whole sign-off stopped early; ir passes (1.42% and 1.67%); slack fails (setup -26.2 at SS) and electrical fails (33 scan-enable pins over the slew limit),-26.2,,4.3,11311,0 router,,runs/solleret_l2/signoff_c410624.rst
signoff_c410624,solleret_l2,2ab1562,whole sign-off PASS; 29 passed; summed IR 2.056% and 2.087%; flat timing met,25.4,0.0,3.3,7062,0 router; deck passed,11969,runs/solleret_l2/signoff_c410624.rst
