Four RTL mends, the power window and the strips' M7 pairs: flow c410624
=======================================================================

This record lays out and signs off both levels on the RTL of 2ab1562, which mends four faults,
with the functional power window ending at the last cycle of issue. It holds the runs of three
top layouts: the first (flow 0c60b85 on RTL 2ab1562) and the second (d0927e8) each missed, and
the third (c410624) is the one signed off.

RTL and bench
-------------

Each mend has a bench case that fails on the RTL before it and passes after it (``tb/run_bench.sh
verilator``, 12 of 12 runs, on 2ab1562).

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Fault
     - Before
     - After
   * - A bank hangs when its link partner refuses write beats while one of its fill beats waits
     - ``lines``, stalled partner: bank 0 leaves a READ unanswered, with a write-back beat refused,
       a fill beat offered and 3 reads outstanding (1431215)
     - every READ in every bank answered; the slowest in 446 cycles (08a2c85)
   * - Atomics in same-word pairs go at two in five cycles
     - ``perf``: 0.400 a cycle in pairs, 0.467 in runs of 3, 1, 2, 1 (6d2043a)
     - 0.571 and 0.500 (8ec6555)
   * - An APB command takes effect after a core reset of 8 clk cycles
     - ``resets``: 77 of 172 command trials fail (00e764d, 96f4fd2)
     - 0 of 172 (7de7b9d)
   * - An ERR_COUNT read across a core reset returns 0 without pslverr
     - ``resets``: 17 of 41 count-read trials fail
     - 0 of 41 (2be3d5f)

The workload run prints ``workload_end_ns`` at the last cycle of issue (2137cc6): the power
window is 103 to 3,875 ns, 4,000 cycles, where the release run of 0c4eda7 took 103 to 4,246 ns.
On the layout of 8a035da, with the bank's run on the new window (69.62 mW), the top's power run
read 584.1 mW and its ir 2.395% on VDD at the same north-strip cluster as before (scratch clone
of 2137cc6, ``signoff run --only power,ir``).

Bank
----

``make l2_bank THREADS=6`` on 2ab1562 (the bank's layout is the same bytes on every later flow
commit here): final DEF 985f2394e3a376fc, GDS 11f7fb92baeb20e1; the flow reads setup +17.5 ps at
SS and hold +12.0 ps at FF, no router violation, 25,909 logic cells.

``signoff run signoff/l2_bank.toml -j 4 --record``:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: ... power_mw=69.635 period_ns=0.943 setup_slack_ns=0.024677 hold_slack_ns=0.011615 ...
   SIGNOFF PASS l2_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its ir reads 0.280% on VDD and 0.460% on VSS; the shift run (``--only power,ir``) 9.60 mW,
0.036% and 0.052%. Worst setup is +24.7 ps at SS (func), worst hold +11.6 ps at FF.

Top, first layout: flow 0c60b85 on RTL 2ab1562
----------------------------------------------

The flow read setup +20.0 ps at SS and hold +5.1 ps at FF, no router violation. Its whole run,
stopped after these items, failed three, and flat timing failed two modes:

.. code-block:: text

   FAIL  crossings    15 of 16 items passed
           fail qualified/u_apb.cmd_kind*: scan_out[28] takes u_apb.cmd_inject_banks_q with no select, enable or clock gate ...
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.6761 % (at most 2.4), 18.7 mV at clkbuf_17_22_0__09857_ (655.884, 67.5)
           fail drop/VSS: 2.7136 % (at most 2.4), 19 mV at clkbuf_16_20_0__09857_ (655.722, 67.23)
   PASS  slack        54 of 54 items passed
   MEASURE solleret_l2_flat_func_ss_setup_wns_ps -6.7 ps FAIL (limit 0 ps)
   MEASURE solleret_l2_flat_capture_ss_setup_wns_ps -34.2 ps FAIL (limit 0 ps)

* Crossings: two chains ended on ``u_apb.cmd_inject_banks_q``. The configuration's entry for APB
  registers that reach ``scan_out`` stood after the qualified entry that names
  ``u_apb.cmd_inject*``, and the first entry that matches takes a crossing.
* IR: the worst points were two BUFx12f clock buffers side by side in the east strip at
  x = 655.8 um, 4.9 and 5.9 um of M1 rail from the M7 pairs on either side. Single clock buffers
  there dropped about 1.1%, and the strip's other cells about 0.1%.
* Flat capture at SS: ``apb_paddr[5]`` into ``u_apb.cmd_inject_banks_q[4]`` through RVT gates of
  the smallest drive. The functional constraints give the APB paths 10 ns, and no stage timed them
  at the test clock.
* Flat function at SS: ``mem5_rsp_valid`` into ``u_link5.u_fill_credit.available``, with two hold
  buffers of the port margin on it. Flat timing takes the port's reference from the mean over the
  partitions' registers too, 780.7 ps against the flow's 769.0 ps.

Top, second layout: d0927e8
---------------------------

d0927e8 moved the scan_out entry ahead, added the capture ECO stage (``flow/eco_capture.tcl``),
raised the functional ECO's setup margin to 35 ps, and laid M7 pairs halfway between the die-wide
ones over the west strip, the east strip and every partition column (cut by the grid builder to
the south strip, the spine and the north strip). The capture ECO took capture setup from -12.6 ps
to +43.6 ps with one cell. Its whole run, stopped after these items:

.. code-block:: text

   PASS  crossings    16 of 16 items passed
   FAIL  electrical   7 of 19 items passed
           fail slew/func/SS: 33 pins over; worst u_xbar_rsp.gen_bank[1].u_queue.gen_entry[2].stored[22]$_DFF_P_/SE 0.8293 ns (at most 0.32) ...
   FAIL  slack        53 of 54 items passed
           fail setup/func/SS: -0.026199 ns (at least 0), u_bank7/rsp_valid to u_xbar_rsp.gen_bank[7].u_queue.head_valid$_DFF_P_/D; 17 of 35598 endpoints miss
   PASS  ir           2 of 2 items passed

Its ir read 1.42% on VDD and 1.67% on VSS. Global routing kept 11,311 tracks of overflow, against
2,888 on the first layout, and the routed top missed setup by 33.4 ps in the flow.

Top, third layout: c410624
--------------------------

c410624 keeps the halfway pairs in the west and east strips only. ``make solleret_l2 THREADS=5``
on c410624: final DEF 9e96f22f5f4beb06, GDS 87b2d7c210da1ac4 (a build of the same scripts with
the earlier comments, in a second clone, gave the same bytes). Global routing kept 7,062 tracks of
overflow before repair; the routed top has no router violation. Capture setup before the capture
ECO was +40.6 ps, so that stage took the layout unchanged. The flow's final report:

.. code-block:: text

   setup_wns_slow_ps        26.2
   hold_wns_fast_ps         4.9
   logic_cells              78135
   hold_buffer_area_pct     4.47
   slvt_share_pct           6.38

``signoff run signoff/solleret_l2.toml -j 10 --record`` on that layout, in the second clone with
the bank's run of this record copied into its ``build/signoff`` (same GDS and RTL), 1 h 12 min:

.. code-block:: text

   PASS  crossings    16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 3094 s
   PASS  clocks       21 of 21 items passed, 4283 s
   figures: ... synth_cells=48425 ... power_mw=584.06
   SIGNOFF PASS solleret_l2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Slack: setup +25.4 ps at SS and hold +3.3 ps at FF in function; capture setup +71.9 ps at SS;
shift setup +140.6 ps at SS; hold +3.3 ps at FF in every mode. The worst paths in the run's
timing reports:

.. code-block:: text

   func SS setup    +25.4 ps  cu4_rsp_ready -> u_port4.u_egress.gen_entry[1].u_gate.u_icg
   func SS setup    +25.8 ps  mem2_req_ready -> u_link2.u_req_queue.gen_entry[1].u_gate.u_icg
   capture SS setup +71.9 ps  apb_paddr[5] -> u_apb.cmd_inject_banks_q[6]
   func FF hold      +3.3 ps  u_xbar_rsp.gen_bank[4].u_queue.gen_entry[4].stored[62] -> u_xbar_req.gen_bank[0].u_credit.count[0] Coverage 100% of 1,077 lines and
428 branches; mutants 29 of 30 caught over all modules and 15 of 20 in control logic.

Its ir reads 2.06% on VDD (14.39 mV at ``clkbuf_17_17_0__09857_``, a core-clock buffer in the
spine at (366.0, 202.0) um) and 1.66% on VSS (11.63 mV at ``clkbuf_leaf_309__09857_`` in the
north strip). The shift run (``--only power,ir``) reads 16.0 mW, 0.65% and 0.61%.

Summed IR drop, from ``make checks`` in the second clone:

.. code-block:: text

   MEASURE ir_sum_func_VDD_pct 2.056 % PASS (limit at most 2.4 %: top cells 2.056; partition cells 1.703, top at the partition 1.423 + partition 0.280)
   MEASURE ir_sum_func_VSS_pct 2.087 % PASS (limit at most 2.4 %: top cells 1.662; partition cells 2.087, top at the partition 1.628 + partition 0.460)
   MEASURE ir_sum_shift_VDD_pct 0.651 % PASS (limit at most 2.4 %: top cells 0.651; partition cells 0.042, top at the partition 0.006 + partition 0.036)
   MEASURE ir_sum_shift_VSS_pct 0.609 % PASS (limit at most 2.4 %: top cells 0.609; partition cells 0.059, top at the partition 0.007 + partition 0.052)

Flat timing (``make flat-timing`` on the build of c410624), every mode passing:

.. code-block:: text

   MEASURE solleret_l2_flat_func_ss_setup_wns_ps 6.5 ps PASS (limit 0 ps)
   NOTE solleret_l2_flat_func_ss_setup_wns_ps: mem2_req_ready to u_link2.u_req_queue.gen_entry[1].u_gate.u_icg/ENA
   MEASURE solleret_l2_flat_func_ff_hold_wns_ps 4.9 ps PASS (limit 0 ps)
   MEASURE solleret_l2_flat_shift_ff_hold_wns_ps 7.5 ps PASS (limit 0 ps)
   MEASURE solleret_l2_flat_capture_ss_setup_wns_ps 22.7 ps PASS (limit 0 ps)
   NOTE solleret_l2_flat_capture_ss_setup_wns_ps: apb_paddr[5] to u_apb.cmd_inject_banks_q[6]$_DFFE_PP_/D
   MEASURE solleret_l2_flat_capture_ff_hold_wns_ps 4.9 ps PASS (limit 0 ps)

Own checks on the build of c410624: SLVT 2.33% (bank) and 6.37% (top), hold buffers 1.37% and
4.63% of cell area, bank utilization 53.05%, channels 11.994 um at most, scan chains within 0.08%
and 0.11%, pin order and die aspect pass. ``make shiftsim-l2_bank shiftsim-solleret_l2`` flushes
4 of 4 and 32 of 32 chains. ``make ci`` from a fresh clone of c410624 with an empty HOME passed
13 of 13 steps in 11 min 42 s.

Maps drawn by ``checks/ir_map.py`` from this run's ``ir/NET.voltage.csv``, 1 um a pixel, north up,
blue at no drop and red at 16.8 mV (2.4%): ``ir_func_VDD.png``, ``ir_func_VSS.png`` and, from the
shift run, ``ir_shift_VDD.png`` and ``ir_shift_VSS.png``. The layout pictures are ``final.png``
here and ``runs/l2_bank/final.png``.
