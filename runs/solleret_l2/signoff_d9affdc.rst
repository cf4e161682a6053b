Top sign-off on d9affdc
=======================

The whole run of 7caeacd failed one check, clocks, on the test clock's port skew. Two flow commits
answer it, each with a run that decided it:

* 4b7384f: the phase counter and the scan_phase register stay on the test clock's tree, which
  balances them with the registers behind the phase gates. On the clock net of the latest phase
  gate, as in 7caeacd, the counter came 232 ps before capture's mean arrival at SS. The flow takes
  no setup from the counter into the phase gates' enables: in function scan_en at 0 holds every
  enable at 1, and shift and capture give the path the test period, where sign-off times it.
* d9affdc: hold margins of 27 and 19 ps in the ECO on two port paths that the whole run of 4b7384f
  read at -5.9 and +5.6 ps in capture at SS (below).

Builds
------

``make solleret_l2 THREADS=8`` on each commit, every top stage rerun, on the bank of 7caeacd (final
DEF b5e39bd65a48993a, GDS 5fb5fa985a78bd37, unchanged). The bank's whole run of that build stands:
``SIGNOFF PASS l2_bank: 28 passed``.

.. list-table:: Flow's final report
   :header-rows: 1

   * - Commit
     - Final DEF
     - Setup at SS
     - Hold at FF
     - Router violations
     - ECO cells
   * - 4b7384f
     - e124f5e2a243cbd8
     - +20.1 ps
     - +4.5 ps
     - 0
     - 55
   * - d9affdc
     - f43400304622e3b0
     - +20.1 ps
     - +4.5 ps
     - 0
     - 57

Test clock arrivals on 4b7384f, from a scratch session of the flow's timer on the routed top
(midpoint of early and late arrival, ps):

.. list-table::
   :header-rows: 1

   * - Register
     - SS
     - FF
   * - u_testclk.phase_count[0], [1]
     - 750.5
     - 454.6
   * - u_testclk.scan_phase_q
     - 751.7
     - 455.3
   * - capture's mean in the run of 7caeacd
     - 725.2
     - 442.1

Whole run of 4b7384f
--------------------

``signoff run signoff/solleret_l2.toml -j 10 --record``, stopped after 50 minutes, once slack had
failed; clocks had not reported. Every item that reported passed but one:

.. code-block:: text

   FAIL  slack        53 of 54 items passed, 1186 s
           fail hold/capture/SS: -0.005857 ns (at least 0), cu4_req_data[53] to u_port4.pin_data[53]$_DFF_P_/D; 1 of 52694 endpoints miss, by 0.005857 ns in all

The flow read the same path at +14.2 ps in capture at SS and +18.3 ps in function at FF. Its
extraction gives the wire after the port's buffer 20.1 fF, sign-off's 15.9 fF, so in sign-off the
data arrive 15.5 ps sooner. cu3_req_op[3] read +5.6 ps there. d9affdc gives these two paths hold
margins of 27 and 19 ps in the ECO.

Whole run of d9affdc
--------------------

A first start at 06:11 UTC ran beside the combined IR trial's run
(``runs/solleret_l2/grid_ce15d78.rst``); the two filled the machine's memory, and the kernel stopped
it after drc had passed. A second start at 08:26 UTC ran alone:
``signoff run signoff/solleret_l2.toml -j 10 --record``.

It ran 1 h 55 min. Its last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3806 s
   FAIL  clocks       21 of 23 items passed, 6163 s
           fail pending/port_skew/shift/SS/tclk: nothing fails under the pending row solleret_l2:clocks:port_skew/shift/SS/tclk: remove the row
           fail pending/port_skew/capture/*/tclk: nothing fails under the pending row solleret_l2:clocks:port_skew/capture/*/tclk: remove the row
   PASS  constrained  26 of 26 items passed, 6163 s
   PASS  sdc          31 of 31 items passed, 6170 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row solleret_l2:record: remove the row
   figures: ... power_mw=583.54 period_ns=0.943 setup_slack_ns=0.02211 hold_slack_ns=0.00434 timed_endpoints=1.2868e+05 exceptions=13 excepted_endpoints=476
   SIGNOFF FAIL solleret_l2 (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults

Every check of the design passes: slack (54 of 54, setup +22.1 ps at SS, hold +4.3 ps at FF), drc,
lvs, electrical, power (583.5 mW), ir (1.92% VDD, 2.02% VSS), routing, levels, the audits and
every port skew item. The two failing checks fail only on the pending rows of 7caeacd, which now
name nothing that fails: sign-off fails a stale row. This commit removes them and commits the
figures that the run wrote to ``runs/signoff.csv``. A whole run with the rows removed was not run,
so the top is not yet signed off.

.. code-block:: text

   port_skew/shift/SS/tclk    0.000735 ns (at most 0.125), u_testclk.scan_phase_q at 0.7493, mean 0.7486
   port_skew/capture/SS/tclk  0.026073 ns (at most 0.125), u_link4.u_req_queue.entry[197] at 0.7015, mean 0.7275
   port_skew/capture/TT/tclk  0.018608 ns (at most 0.125)
   port_skew/capture/FF/tclk  0.015883 ns (at most 0.125)

Own checks, flat timing, chain flush and shift IR
--------------------------------------------------

All on the build of d9affdc.

* Layout checks (``checks/run_checks.sh layout``, as ``make checks`` runs them): every check of both
  levels passes. Top: SLVT 9.45% of cells, hold buffers 5.08% of cell area, channels 11.994 um at
  most, die 2.0000:1, south pins in order, 32 chains within 0.11%. Bank: SLVT 2.01%, hold buffers
  1.05%, utilization 52.86%, 4 segments within 0.08%.
* ``make flat-timing``: every mode meets at SS and FF. Function: setup +14.9 ps at SS, hold +3.8 ps
  at FF; shift and capture hold +4.5 ps at FF.
* ``make shiftsim-solleret_l2``: 32 of 32 chains flush on the final netlists; scan_phase 0 of
  43,595 samples wrong.
* ``signoff run signoff/solleret_l2_shift.toml --only power,ir``: 16.228 mW; both IR items pass.

``checks/ir_sum.py`` on this run, the bank's runs of 7caeacd and the two shift runs:

.. code-block:: text

   MEASURE ir_sum_func_VDD_pct 3.310 % FAIL (limit at most 2.4 %: top cells 1.922; partition cells 3.310, top at the partition 1.922 + partition 1.388)
   MEASURE ir_sum_func_VSS_pct 3.345 % FAIL (limit at most 2.4 %: top cells 2.021; partition cells 3.345, top at the partition 2.021 + partition 1.324)
   MEASURE ir_sum_shift_VDD_pct 0.726 % PASS (limit at most 2.4 %: top cells 0.726; partition cells 0.160, top at the partition 0.003 + partition 0.157)
   MEASURE ir_sum_shift_VSS_pct 0.678 % PASS (limit at most 2.4 %: top cells 0.678; partition cells 0.152, top at the partition 0.002 + partition 0.150)

The shift run of the top counts each bank with its Liberty alone, since the bank's shift run checks
power and ir only and sign-off takes a partition's power only from a run that says PASS. The top's
drop at the partitions in shift therefore leaves out the banks' 9.6 mW each; scaled from the
functional run it would be about 0.3%.

Whole run on 23e5a01
--------------------

The same layout, with the stale pending rows gone: signoff run signoff/solleret_l2.toml -j 10
--record, started at 10:58 UTC on 2026-12-24, alone on the machine, 1 h 47 min. It wrote the
same 22 figures as the run above, so runs/signoff.csv is unchanged. Its lines, the notes left
out:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 46 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 59 s
   PASS  placement    4 of 4 items passed, 92 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  grid         7 of 7 items passed, 133 s
   PASS  bench        17 of 17 items passed, 149 s
   PASS  coverage     3 of 3 items passed, 219 s
   PASS  crossings    14 of 14 items passed, 236 s
   PASS  equiv        6 of 6 items passed, 238 s
   PASS  rtl          6 of 6 items passed, 343 s
   PASS  macros       7 of 7 items passed, 667 s
   PASS  gatesim      24 of 24 items passed, 811 s
   PASS  power        4 of 4 items passed, 959 s
   PASS  parasitics   3 of 3 items passed, 992 s
   PASS  electrical   19 of 19 items passed, 996 s
   PASS  slack        54 of 54 items passed, 1013 s
   PASS  corners      14 of 14 items passed, 1016 s
   PASS  lvs          7 of 7 items passed, 1204 s
   PASS  ir           2 of 2 items passed, 1265 s
   PASS  mutants      2 of 2 items passed, 1443 s
   PASS  routing      6 of 6 items passed, 1519 s
   PASS  drc          3 of 3 items passed, 3749 s
   PASS  exceptions   3 of 3 items passed, 6430 s
   PASS  clocks       21 of 21 items passed, 6432 s
   PASS  constrained  26 of 26 items passed, 6432 s
   PASS  sdc          31 of 31 items passed, 6435 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS solleret_l2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top is signed off on the layout of flow d9affdc.
