Top sign-off on 7caeacd
=======================

Three flow changes since the whole run of 35cfb40 led here, each with a run that decided it:

* 6da0bb5: two M7 pairs of the top grid in each channel, for the functional IR drop
  (``runs/solleret_l2/ir_6da0bb5.rst``).
* b14169c: decap cells fill the top's rows before the fillers, and the GDS is written without time
  stamps. With fillers alone the routed top held 2.4 million cells, 2.3 million of them fill, and
  sign-off's database of the layout was 630 MB. At that size sign-off runs one openroad session at
  a time, and the timing audit of each mode took about 40 minutes before its exceptions were even
  applied: the three audits in a row would have outlasted a session. With decaps the top holds
  395,913 cells and the database is 190 MB, so sessions run side by side. A GDS without time stamps
  is the same bytes on every build, so a partition's run still stands for its GDS after the top is
  rebuilt; the whole run of 35cfb40 failed ``levels`` because the top's build had rewritten the
  bank's GDS.
* 7caeacd: hold margins of 12 ps in the ECO on three port paths that the whole run of b14169c read
  under 4 ps in capture at FF (below).

Sign-off runs at patience 3 (``signoff/solleret_l2.toml``), since the audits of 35cfb40 did not
finish within the default 60 minutes.

Builds
------

``make l2_bank THREADS=8`` and ``make solleret_l2 THREADS=8`` from an empty build folder at
251c549, then again at each commit, every stage that changed rerun with 8 threads. The bank's final
DEF is b5e39bd65a48993a and its GDS 5fb5fa985a78bd37 in two build folders (the GDS hash is that of
b14169c on; earlier GDS carried time stamps). The top's final DEF on 7caeacd is efd789977f2b18aa.
In the flow the routed top has no router violation, setup +20.0 ps at SS and hold +4.3 ps at FF;
the ECO inserted 68 hold buffers.

The bank's whole run on this build, ``signoff run signoff/l2_bank.toml -j 5``: ``SIGNOFF PASS
l2_bank: 28 passed``.

Whole run of b14169c
--------------------

``signoff run signoff/solleret_l2.toml -j 14 --record``, started at 01:46 UTC on the build of
b14169c, after the bank's whole run on the same build. It was stopped at 02:44, in its timing
audits, when the machine's free memory fell to 5 GB beside the whole run of 7caeacd. Of the items
that had reported, 22 passed, drc, lvs, routing, power and ir among them, and one failed:

.. code-block:: text

   FAIL  slack        53 of 54 items passed, 852 s
           fail hold/capture/FF: -0.000213 ns (at least 0), cu4_req_mask[0] to u_port4.pin_mask[0]$_DFF_P_; 1 of 52694 endpoints miss, by 0.000213 ns in all
   PASS  ir           2 of 2 items passed, 1300 s
   PASS  drc          3 of 3 items passed, 2972 s

Capture clocks the port registers through the test clock's mux, and its input delays count from
the test clock's mean arrival. The same path read +2.2 ps in function at FF and +5.7 ps in capture
at TT; cu2_req_addr[31] and cu4_req_op[1] read +3.3 and +3.6 ps in capture at FF. The functional
ECO already repairs port paths to 8 ps in the flow, and sign-off read this one about 6 ps lower in
function and 2.4 ps lower again in capture. 7caeacd repairs these three paths to 12 ps.

Whole run of 7caeacd
--------------------

``signoff run signoff/solleret_l2.toml -j 10 --record``, started at 02:41 UTC on the build of
7caeacd, after the bank's whole run on the same build.

It ran about 1 h 55 min. Its last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3981 s
   PASS  exceptions   3 of 3 items passed, 6689 s
   FAIL  clocks       17 of 21 items passed, 6690 s
           fail port_skew/shift/SS/tclk: 0.16852 ns (at most 0.125), u_testclk.scan_phase_q$_SDFF_PP0_/CLK at 0.7457, mean 0.5772; 1 of 1 port registers over
           fail port_skew/capture/SS/tclk: 0.23224 ns (at most 0.125), u_testclk.phase_count[1]$_SDFF_PP0_/CLK at 0.4929, mean 0.7252; 2 of 16935 port registers over
           fail port_skew/capture/TT/tclk: 0.17302 ns (at most 0.125), u_testclk.phase_count[1]$_SDFF_PP0_/CLK at 0.3714, mean 0.5444; 2 of 16935 port registers over
           fail port_skew/capture/FF/tclk: 0.14068 ns (at most 0.125), u_testclk.phase_count[1]$_SDFF_PP0_/CLK at 0.3014, mean 0.4421; 2 of 16935 port registers over
   PASS  constrained  26 of 26 items passed, 6690 s
   PASS  sdc          31 of 31 items passed, 6698 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=583.07 period_ns=0.943 setup_slack_ns=0.007717 hold_slack_ns=0.003754 timed_endpoints=1.2868e+05 exceptions=13 excepted_endpoints=476
   SIGNOFF FAIL solleret_l2 (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The 28 that pass: lock, size, structure, placement, design, grid, bench, equiv, coverage,
crossings, rtl, macros, gatesim, parasitics, electrical, slack (54 of 54), corners, power, lvs, ir,
routing, mutants, drc, exceptions, constrained, sdc, levels and goals. With decap fill the sessions
ran side by side, and the three audits took about 1 h 40 min side by side. The figures that the run
wrote to ``runs/signoff.csv`` are not committed, since the run failed.

One check fails, clocks, on port skew of the test clock, the first time this item reported on the
top: the audits of 35cfb40 had timed out. In shift at SS, u_testclk.scan_phase_q, whose output is
the port scan_phase, is clocked 168 ps after the test clock's mean arrival; the tree balances it
with the registers behind the phase gates. In capture, two registers of the phase counter are
clocked up to 232 ps before the mean, at every corner; the flow clocks the counter at the latest
phase gate's edge so that the gates' enables meet setup (``flow/solleret_l2/settings.tcl``). The
limit is 5% of the test clock's 2.5 ns period. Both stand in ``signoff/pending``; neither is mended.

Worst paths
-----------

From the run's timing reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), the least slack
in each:

.. code-block:: text

   setup/func/SS        +7.7 ps  mem4_req_ready -> u_link4.u_req_queue.gen_entry[0].u_gate.u_icg
   hold/func/SS        +10.2 ps  u_xbar_rsp.gen_bank[3].u_credit.credit_out -> u_xbar_rsp.gen_bank[2].u_queue.gen_entry[3].stored[54]
   setup/func/FF      +245.6 ps  mem4_req_ready -> u_link4.u_req_queue.gen_entry[0].u_gate.u_icg
   hold/func/FF         +3.8 ps  u_xbar_rsp.gen_bank[0].u_queue.gen_entry[3].stored[69] -> u_port0.u_release_ids.entry[3]
   setup/shift/SS     +116.8 ps  rst_n -> cu7_rsp_valid
   hold/shift/FF        +3.8 ps  u_xbar_rsp.gen_bank[0].u_queue.gen_entry[3].stored[69] -> u_port0.u_release_ids.entry[3]
   setup/capture/SS   +116.8 ps  rst_n -> cu7_rsp_valid
   hold/capture/FF      +3.8 ps  u_xbar_rsp.gen_bank[0].u_queue.gen_entry[3].stored[69] -> u_port0.u_release_ids.entry[3]

The functional setup at SS fell from +16.2 ps (35cfb40) to +7.7 ps, on the path from
mem4_req_ready into a clock gate of the link's request queue; the flow reads +20.0 ps. Paths that
touch a macro rest on the macros' typical-only views, so they are estimates.

IR drop
-------

.. code-block:: text

   PASS  ir    drop/VDD 2.08% (14.5 mV), drop/VSS 2.02% (14.1 mV), at most 2.4%

The regions are as in ``runs/solleret_l2/ir_6da0bb5.rst``: the worst points are the partitions'
pins and a clock buffer in the spine. Decap cells draw no static current, so fill does not move
the static drop.

Own checks, flat timing, chain flush and shift IR
--------------------------------------------------

All on the build of 7caeacd (the views' netlist as 585a9c3 writes it).

* ``make checks``: every layout check of both levels passes. Top: SLVT 5.90% of cells, hold buffers
  5.09% of cell area, channels 11.994 um at most, die 2.0000:1, south pins in order, 32 chains
  within 0.11%. Bank: SLVT 2.01%, hold buffers 1.05%, utilization 52.86%, 4 segments within 0.08%.
* ``make flat-timing``: every mode meets at SS and FF. Function: setup +14.9 ps at SS, hold +4.2 ps
  at FF; shift hold +4.8 ps and capture hold +4.2 ps at FF.
* ``make shiftsim-l2_bank shiftsim-solleret_l2``: 4 of 4 bank segments and 32 of 32 top chains
  flush on the final netlists; scan_phase 0 of 43,595 samples wrong.
* ``signoff run signoff/solleret_l2_shift.toml --only power,ir`` and the same for
  ``l2_bank_shift``: top 16.004 mW, bank 9.569 mW; both IR items pass.

``checks/run_checks.sh ir`` on the four reports (``make checks``): functional VDD 3.463% (top 2.075
+ partition 1.388) and VSS 3.345% (2.021 + 1.324), both over 2.4%; shift VDD 0.728% (0.571 +
0.157) and VSS 0.701% (0.552 + 0.150), both within. The functional sum was 5.86% and 7.43% on
35cfb40.

Maps
----

Drawn by ``checks/ir_map.py`` from this run's ``ir/NET.voltage.csv`` and from the shift run's, 1 um
a pixel, north up, blue at no drop and red at 16.8 mV (2.4%): ``ir_func_VDD.png``,
``ir_func_VSS.png``, ``ir_shift_VDD.png``, ``ir_shift_VSS.png``. The layout picture is
``final.png``.
