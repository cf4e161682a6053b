Both grids together: bank macros under the landings, bumps in a checkerboard
==============================================================================

This record puts the two IR changes of ``runs/l2_bank/ir_grid.rst`` (the bank's M5 pairs and
small macros under the top's M7 pairs) and ``runs/solleret_l2/ir_checker.rst`` (bumps in a
checkerboard) into one build, flow commit ce15d78 on the test-clock and hold-margin flow of
d9affdc. The summed IR drop meets 2.4% in function and shift. The top's whole run failed slack on
hold at four port registers, by up to 8.4 ps in capture at FF, and was stopped there.

Builds
------

``make l2_bank THREADS=8`` and ``make solleret_l2 THREADS=8``, every bank and top stage from the
floorplan on. The bank's final DEF is 54a8b373537517a2 and its GDS 055b6be1c5078a0e; the top's
final DEF is 57e1f6368626a433.

.. list-table:: Flow's final report
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Router violations
   * - l2_bank
     - +26.1 ps
     - +11.4 ps
     - 0
   * - solleret_l2
     - +19.7 ps
     - +4.4 ps
     - 0

The bank's ECO had nothing to do. The top's ECO changed 37 cells; the top holds 77,618 logic
cells.

Bank sign-off
-------------

``signoff run signoff/l2_bank.toml -j 4`` on this build:

.. code-block:: text

   figures: ... power_mw=69.303 period_ns=0.943 setup_slack_ns=0.034465 hold_slack_ns=0.011183 timed_endpoints=37779 exceptions=5 excepted_endpoints=0
   SIGNOFF PASS l2_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The bank's ir item reads 0.28% on VDD (1.96 mV at tag way 2) and 0.459% on VSS (3.22 mV at a
miss-table half). Its shift run (``l2_bank_shift``, power and ir) reads 9.576 mW, 0.036% and
0.052%.

Top: power, IR and the summed drop
----------------------------------

``signoff run signoff/solleret_l2.toml -j 4 --only power,ir`` and the same for
``solleret_l2_shift``:

.. code-block:: text

   func   total 580.8 mW   drop/VDD 1.8781 % (13.1 mV at rebuffer3730, spine)   drop/VSS 1.6716 % (11.7 mV at clkbuf_21_57_0__09855_, north edge)
   shift  total 16.1 mW    drop/VDD 0.56486 %                                   drop/VSS 0.39571 %

``checks/ir_sum.py`` on the four reports:

.. code-block:: text

   MEASURE ir_sum_func_VDD_pct 1.878 % PASS (limit at most 2.4 %: top cells 1.878; partition cells 1.698, top at the partition 1.418 + partition 0.280)
   MEASURE ir_sum_func_VSS_pct 2.081 % PASS (limit at most 2.4 %: top cells 1.672; partition cells 2.081, top at the partition 1.622 + partition 0.459)
   MEASURE ir_sum_shift_VDD_pct 0.565 % PASS (limit at most 2.4 %: top cells 0.565; partition cells 0.042, top at the partition 0.006 + partition 0.036)
   MEASURE ir_sum_shift_VSS_pct 0.396 % PASS (limit at most 2.4 %: top cells 0.396; partition cells 0.059, top at the partition 0.007 + partition 0.052)

The worst top cells moved with the new tree: on the checkerboard trial of 120d9ce the clock trunk
in the spine read 2.21%, and on this layout no point of the top reads over 1.88%.

The shift run of the top counts each bank with its Liberty alone: sign-off takes a partition's
power from its own run only where that run says PASS, and the bank's shift run checks power and
ir alone. So the top's drop at the partitions in shift (0.006%) leaves out the banks' 9.6 mW
each. Scaled from the functional run (1.42% at 69.3 mW a bank), it would be about 0.2%, and the
shift sums would stay under 0.8%. This holds for every shift run of the top so far.

Top whole run
-------------

``signoff run signoff/solleret_l2.toml -j 8 --record``, started at 07:20 UTC beside the whole run
of d9affdc. The two runs together filled the machine's memory, and the kernel stopped the run of
d9affdc before 08:23. This run was stopped at 08:24 once slack had failed. Its reported items:

.. code-block:: text

   PASS  grid, crossings, equiv, bench, rtl, coverage, macros, gatesim, parasitics, electrical,
         corners, lvs, power, ir, size, structure, design, placement, lock
   FAIL  slack        50 of 54 items passed, 3330 s
           fail hold/func/FF: -0.003056 ns (at least 0), cu0_req_addr[25] to u_port0.pin_addr[25]$_DFF_P_/D; 1 of 35566 endpoints miss
           fail hold/capture/SS: -2.8e-05 ns (at least 0), cu0_req_addr[25] to u_port0.pin_addr[25]$_DFF_P_/D; 1 of 52694 endpoints miss
           fail hold/capture/TT: -0.00355 ns (at least 0), cu0_req_addr[25] to u_port0.pin_addr[25]$_DFF_P_/D; 1 of 52694 endpoints miss
           fail hold/capture/FF: -0.008403 ns (at least 0), cu0_req_addr[25] to u_port0.pin_addr[25]$_DFF_P_/D; 4 of 52694 endpoints miss, by 0.02046 ns in all

drc, routing, mutants, clocks and the timing audits did not report.

Port hold, flow against sign-off
--------------------------------

The four misses are compute-port inputs into their pin registers. A scratch session of the flow's
timer on this layout (its own SPEF, the sign-off constraints of each mode) read every port path
under 40 ps and set it beside sign-off's slack of the same end:

.. list-table:: Port hold, flow's slack against sign-off's (ps)
   :header-rows: 1

   * - End
     - capture FF, flow
     - capture FF, sign-off
     - func FF, flow
     - func FF, sign-off
   * - u_port0.pin_addr[25]
     - -0.2
     - -8.4
     - +2.4
     - -3.1
   * - u_port1.pin_data[51]
     - +0.7
     - -5.0
     - +3.3
     - +0.4
   * - u_port1.pin_data[6]
     - +3.9
     - -3.9
     - +6.4
     - +1.4
   * - u_port1.pin_op[0]
     - +2.2
     - -3.2
     - +4.8
     - +2.2

Two causes add. The ECO repairs port hold to 4 ps in function only, and capture reads the same
paths 2 to 3 ps lower, since the port registers are clocked through the test clock's mux: the
flow itself reads cu0_req_addr[25] at -0.2 ps in capture. And sign-off reads these ends 5 to 8 ps
below the flow, since its extraction gives their wires less capacitance (the median over 1,220
capture port ends is 1.8 ps, the extremes -8.8 and +21.5 ps). In the flow, 12 port ends read under
8 ps in capture at FF, 26 under 12 ps and 57 under 16 ps. Repairing the port ends in capture as
well, to about 12 ps, would pad about 26 ends; that was not run.

Port hold repair of 35b0cf6
---------------------------

35b0cf6 raises the ECO's hold margin on paths from the compute and memory ports from 4 ps to
17 ps, on top of the ECO's 4 ps, and drops the three path margins of 12 ps that now lie under it.
``make solleret_l2 THREADS=8`` reran every top stage; the bank's layout and GDS stayed the same
bytes (final DEF 54a8b373537517a2, GDS 055b6be1c5078a0e).

Flow's final report: setup +19.7 ps at SS, hold +4.4 ps at FF, 0 router violations, 63 ECO cells
(37 on ce15d78), 6,238 hold buffers, 4.08% of cell area. Top final DEF d787083c11d9cb30.

``signoff run signoff/solleret_l2.toml -j 12 --only slack,clocks`` and ``-j 4 --only power,ir``,
each with its own ``--out``, started at 14:55 and 14:59 UTC on 2026-12-24:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 918 s
   FAIL  clocks       21 of 23 items passed, 5834 s
           fail pending/port_skew/shift/SS/tclk: nothing fails under the pending row solleret_l2:clocks:port_skew/shift/SS/tclk: remove the row
           fail pending/port_skew/capture/*/tclk: nothing fails under the pending row solleret_l2:clocks:port_skew/capture/*/tclk: remove the row
   PASS  ir           2 of 2 items passed, 858 s
   figures: power_mw=580.8

Every clock item passes. clocks fails only on two pending rows that the trial's branch still
holds from 7caeacd; the main line removed them in 23e5a01.

Worst slack of each mode, from the slack run's reports (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
     - Worst hold end
   * - func
     - +15.8
     - +3.3
     - u_port3.u_ingress.entry[134]
   * - capture
     - +110.7
     - +2.4
     - u_port1.pin_addr[9] from cu1_req_addr[9]
   * - shift
     - +110.7
     - +3.3
     - u_port3.u_ingress.entry[134]

The four port paths that failed on ce15d78 no longer appear among the worst of capture at FF.

``checks/run_checks.sh ir`` on this top's power and ir run, the bank's whole run of ce15d78 and the
shift runs of ce15d78:

.. code-block:: text

   MEASURE ir_sum_func_VDD_pct 1.878 % PASS (limit at most 2.4 %: top cells 1.878; partition cells 1.698, top at the partition 1.418 + partition 0.280)
   MEASURE ir_sum_func_VSS_pct 2.081 % PASS (limit at most 2.4 %: top cells 1.672; partition cells 2.081, top at the partition 1.622 + partition 0.459)
   MEASURE ir_sum_shift_VDD_pct 0.565 % PASS (limit at most 2.4 %: top cells 0.565; partition cells 0.042, top at the partition 0.006 + partition 0.036)
   MEASURE ir_sum_shift_VSS_pct 0.396 % PASS (limit at most 2.4 %: top cells 0.396; partition cells 0.059, top at the partition 0.007 + partition 0.052)

The shift runs are those of ce15d78's top, whose layout differs from this one by 26 ECO cells.
A whole run of 35b0cf6 has not been made: drc, lvs, routing, electrical, the audits and the rest
did not run on this layout.

Own checks on 35b0cf6:

* ``make checks`` with this top's power and ir run: every layout check of both levels passes (top
  SLVT 7.61%, hold buffers 4.28% of cell area, channels 11.994 um, 32 chains within 0.11%; bank
  SLVT 5.81%, hold buffers 1.11%, utilization 52.85%), and the four summed IR figures above pass.
* ``make flat-timing THREADS=4`` misses in one session, capture at SS, by 8.8 ps:

.. code-block:: text

   MEASURE solleret_l2_flat_func_ss_setup_wns_ps 16.7 ps PASS (limit 0 ps)
   MEASURE solleret_l2_flat_func_ff_hold_wns_ps 4.4 ps PASS (limit 0 ps)
   MEASURE solleret_l2_flat_shift_ff_hold_wns_ps 8.1 ps PASS (limit 0 ps)
   MEASURE solleret_l2_flat_capture_ss_setup_wns_ps -8.8 ps FAIL (limit 0 ps)
   NOTE solleret_l2_flat_capture_ss_setup_wns_ps: scan_en to u_bank0/u_miss_table.valid[14]$_SDFFE_PP0P_/SE
   MEASURE solleret_l2_flat_capture_ff_hold_wns_ps 4.4 ps PASS (limit 0 ps)

Eleven ends miss, all scan enables of u_bank0's miss-table registers. From the port, scan_en
takes 1,213 ps to the SE pin at SS: 560 ps in seven buffers of the top's tree, then 575 ps in
eight buffers and inverters of the bank's own, with slews up to 128 ps. Sign-off's slack does not
see the path, since it times the bank by its Liberty view. The layout of d9affdc meets the same
session. The bank of 482b555 moved the miss-table halves under the top's M7 landings, and its
scan_en tree grew with them; that tree, or the bank's scan_en budget, needs work before the trial
is taken.
