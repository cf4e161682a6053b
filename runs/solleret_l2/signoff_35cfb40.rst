Top sign-off on 35cfb40
=======================

``make l2_bank THREADS=8``, then ``make solleret_l2-cts THREADS=8`` and ``make solleret_l2
THREADS=4``, built both levels from an empty build folder on flow commit 35cfb40 (RTL e56f4f0).
The bank's final DEF is b5e39bd65a48993a, that of its signed-off run; the top's is
e688c9a7dcbc886f, that of the slack and electrical run in ``runs/solleret_l2/closure_7ef6583.rst``.
The run's configuration is that of 3475417, without the pending row ``solleret_l2:record``.

Whole run
---------

``signoff run signoff/solleret_l2.toml -j 14 --record``, started at 18:23 UTC.

It ran 4 h 44 min. Its last lines:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 5702 s
   PASS  corners      14 of 14 items passed, 5702 s
   ERROR sdc          0 of 1 items passed, 16731 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 16731 s
   ERROR clocks       0 of 1 items passed, 16731 s
   ERROR constrained  0 of 1 items passed, 16731 s
   PASS  routing      6 of 6 items passed, 16794 s
   FAIL  ir           0 of 2 items passed, 16980 s
           fail drop/VDD: 4.4669 % (at most 2.4), 31.3 mV at clkbuf_4_2_0__09855_ (500.796, 157.68)
           fail drop/VSS: 6.1074 % (at most 2.4), 42.8 mV at clkbuf_4_2_0__09855_ (500.796, 157.95)
   FAIL  levels       0 of 1 items passed, 0 s
           fail l2_bank: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL solleret_l2 (not signed off): 23 passed; failed: ir, clocks, sdc, constrained, exceptions, levels; not applicable: frozen, antenna, rebuilt, faults, record

The 23 that pass: lock, size, structure, design, bench, equiv, coverage, rtl, gatesim, crossings,
mutants, grid, placement, lvs, macros, drc, power, parasitics, electrical, slack, corners, routing
and goals. The figures that the run wrote to ``runs/signoff.csv`` are not committed, since the run
failed. The functional IR drop had not reported on any earlier layout; the worst point is a clock
buffer of the core clock's tree in the spine. The audits of func, shift and capture at SS ran one
after another, about an hour each.

Worst paths
-----------

From the run's timing reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), the least slack
in each:

.. code-block:: text

   setup/func/SS      +16.2 ps  u_xbar_req.haul_payload[289] -> u_bank2
   hold/func/SS       +10.9 ps  u_link0.fill_pin_beat[10] -> u_link0.u_req_queue.entry[158]
   setup/func/FF     +259.1 ps  mem2_req_ready -> u_link2.u_req_queue.gen_entry[1].u_gate.u_icg
   hold/func/FF        +2.1 ps  u_link4.bank_fill_data[50] -> u_link4.bank_fill_data[4]
   setup/capture/SS  +138.9 ps  rst_n -> cu0_rsp_valid
   hold/capture/FF     +2.1 ps  u_link4.bank_fill_data[50] -> u_link4.bank_fill_data[4]
   setup/shift/SS    +138.9 ps  rst_n -> cu0_rsp_valid
   hold/shift/FF       +2.1 ps  u_link4.bank_fill_data[50] -> u_link4.bank_fill_data[4]

Paths that touch a macro rest on the macros' typical-only views, so they are estimates.

Own checks, flat timing, chain flush and shift IR
--------------------------------------------------

All on the same build.

* ``make checks``: every layout check of both levels passes, with the figures of 6faecb9 (top:
  SLVT 6.39% of cells, hold buffers 5.15% of cell area, channels 11.994 um at most, die 2.0000:1,
  south pins in order, 32 chains within 0.11%; bank: SLVT 2.01%, hold buffers 1.05%, utilization
  52.86%, 4 segments within 0.08%).
* ``make flat-timing``: every mode meets at SS and FF. Function: setup +14.9 ps at SS, hold
  +4.5 ps at FF; shift and capture hold +4.5 ps at FF. The figures and worst paths equal those of
  6faecb9 (``runs/solleret_l2/closure_7ef6583.rst``).
* ``make shiftsim-l2_bank shiftsim-solleret_l2``: 32 of 32 chains flush on the final netlists;
  scan_phase 0 of 43,595 samples wrong.
* ``signoff run signoff/solleret_l2_shift.toml --only power,ir`` and the same for
  ``l2_bank_shift``: top 16.112 mW, bank 9.569 mW. ``ir_sum`` in shift: VDD 0.798% (top 0.641 +
  partition 0.157), VSS 0.771% (0.622 + 0.150), at most 2.4%.
* ``signoff run signoff/l2_bank.toml --only power,ir``: the bank's functional peak, 69.557 mW.

``checks/run_checks.sh ir`` on these reports: functional VDD 5.855% (top 4.467 + partition
1.388) and VSS 7.431% (6.107 + 1.324), both over 2.4%; shift 0.798% and 0.771%, both within.

Why the flow reads hold better than sign-off
--------------------------------------------

The whole run of 6faecb9 read the hold of u_release.rel_ack_haul[46] into u_release.rel_ack[46] at
-0.5 ps at FF, where the flow read +16.3 ps. ``runs/solleret_l2/extraction_probe/run.sh`` times
that path on this layout at FF in function, with one corner loaded, on five extractions of the
same routed top:

.. code-block:: text

   SPEF                                    launch   capture  data     slack
   sign-off's own                          370.9    450.9    461.6    +15.4 ps
   the flow's (laypnr)                     371.3    441.4    470.4    +33.4 ps
   stock extractor, no via resistance      352.2    426.2    442.3    +20.2 ps
   stock extractor, kit's via resistances  370.9    450.9    461.6    +15.4 ps
   laypnr, kit's via resistances set       371.3    441.4    470.4    +33.4 ps

Sign-off extracts with the stock extractor and the kit's via resistances (its own SPEF and that
extraction agree to 0.1 ps). The flow's extractor differs from it in two ways on this path. It puts
about 23% more capacitance on the data nets (4.70 against 3.82 fF at the launching flop's output),
so the data arrives 8.8 ps later. It gives the capture branch of the clock tree 9.5 ps less delay.
The via resistances alone move this path's hold by 4.9 ps in the stock extractor; setting them in
the database changes nothing in laypnr's extraction. The flow's ECO and flat timing both time on
the flow's extraction, so both read hold about 18 ps better than sign-off on this path. The ECO pads
this end by name (35cfb40); the cure, an ECO timed on the stock extraction, is not built.
