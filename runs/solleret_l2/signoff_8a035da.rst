The bank grid, checkerboard bumps and the banks' scan_en tree: flow 8a035da
===========================================================================

This record takes the combined IR trial with port hold repair (35b0cf6,
``runs/solleret_l2/grid_ce15d78.rst``) onto the main line, with the change that its flat timing
called for. On 35b0cf6 flat timing missed setup in capture at SS by 8.8 ps, from ``scan_en`` into
u_bank0's miss-table registers. Flow 8a035da bounds the top's ``scan_en`` tree to each bank's pin
by the bank's own share of capture. Every result below comes from this flow.

Cause
-----

The worst path of 35b0cf6 in flat capture at SS ran 1,213 ps from the ``scan_en`` port to
``u_bank0/u_miss_table.valid[14]/SE``: about 560 ps in the top's tree to the bank's pin, then
575 ps in the bank's own tree. Each bank's capture constraints give the top's tree 400 ps from the
port (``scan_enable_tree``), and the bank the rest. The bank's view is written in function, where
``scan_en`` is held at 0, so its ``scan_en`` pin has no check. The flow's bound of 1,400 ps from the
port reached the pin as a clockless end, counted from the clock edge while the port's time starts
at the registers' mean arrival (about 750 ps at SS), and so left the tree about 650 ps. Sign-off
times the top through the bank's view and sees no path there.

Change
------

* e021cc9: ``time_scan_paths`` (``flow/corners.tcl``) bounds the pins that a level's settings
  name (``partition_scan_enable_pins``, here ``u_bank*/scan_en``) to the port's time plus the
  share (``partition_scan_enable_tree``, 400 ps), the port's time being the registers' mean clock
  arrival at the slow corner plus the port's late budget. The same commit takes the bank grid of
  482b555, the checkerboard bumps of 120d9ce and the port hold margins of 35b0cf6 onto the main
  line.
* 8a035da: global route and the ECO call ``time_scan_paths`` after their wires are estimated or
  read. On e021cc9 global route took the mean before any estimate, 480 ps against 765 ps routed,
  and the bound left the tree 115 ps; the stage then read -292 ps of setup.

Builds
------

``make l2_bank THREADS=8`` and ``make solleret_l2 THREADS=8`` on 8a035da, from the bank's clock
tree and the top's clock tree on (build of the working copy). The bank's layout is the same bytes
as on ce15d78 and 35b0cf6: final DEF 54a8b373537517a2, GDS 055b6be1c5078a0e. The top's final DEF is
b1086a3c92629e1a and its GDS 67c3dfed575f7186.

``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record`` in a fresh clone of 0c4eda7,
from an empty build folder, started at 17:58 UTC on 2026-12-24, rebuilt both levels from
synthesis to the same four hashes.

Flow's final report of the top: setup +9.5 ps at SS, hold +4.4 ps at FF, 0 router violations, 107
ECO cells, 77,583 logic cells, 6,295 hold buffers (4.07% of cell area). The banks' ``scan_en``
pins meet their bound with 27.5 ps to spare at u_bank0, 28.0 ps at u_bank4 and 83.5 ps or more at
the others.

Flat timing
-----------

``make flat-timing THREADS=4 FLAT_SESSIONS=3`` on the working build:

.. code-block:: text

   MEASURE solleret_l2_flat_func_ss_setup_wns_ps 7.3 ps PASS (limit 0 ps)
   MEASURE solleret_l2_flat_func_ss_hold_wns_ps 12.3 ps PASS (limit 0 ps)
   MEASURE solleret_l2_flat_func_ff_setup_wns_ps 263.2 ps PASS (limit 0 ps)
   MEASURE solleret_l2_flat_func_ff_hold_wns_ps 4.4 ps PASS (limit 0 ps)
   MEASURE solleret_l2_flat_shift_ss_setup_wns_ps 145.3 ps PASS (limit 0 ps)
   MEASURE solleret_l2_flat_shift_ss_hold_wns_ps 22.6 ps PASS (limit 0 ps)
   MEASURE solleret_l2_flat_shift_ff_setup_wns_ps 288.7 ps PASS (limit 0 ps)
   MEASURE solleret_l2_flat_shift_ff_hold_wns_ps 9.7 ps PASS (limit 0 ps)
   MEASURE solleret_l2_flat_capture_ss_setup_wns_ps 119.5 ps PASS (limit 0 ps)
   MEASURE solleret_l2_flat_capture_ss_hold_wns_ps 12.3 ps PASS (limit 0 ps)
   MEASURE solleret_l2_flat_capture_ff_setup_wns_ps 288.7 ps PASS (limit 0 ps)
   MEASURE solleret_l2_flat_capture_ff_hold_wns_ps 4.4 ps PASS (limit 0 ps)

Worst paths: in function at SS, ``cu3_req_valid`` to ``u_port3.ready_q`` (+7.3 ps); in capture at
SS, ``scan_en`` to the clock gate ``u_testclk.u_gate0.u_icg`` (+119.5 ps). The 20 worst setup paths
of the test clock in capture at SS all end in the top, the last at +190.7 ps, so every ``scan_en``
path into a bank has more than 190.7 ps (-8.8 ps on 35b0cf6).

Own layout checks
-----------------

``make checks`` on the working build. Every layout check passes; ``ir_sum`` could not run there,
since that build had no power and ir runs.

.. code-block:: text

   MEASURE l2_bank_slvt_share_pct 5.81 % PASS (limit at most 35.0 % of cells)
   MEASURE l2_bank_hold_buffer_area_pct 1.11 % PASS (limit under 10.0 % of cell area)
   MEASURE l2_bank_utilization_pct 52.85 % PASS (limit 53.0 +/- 2.0 %)
   MEASURE l2_bank_scan_chain_spread_pct 0.08 % PASS (limit at most 5.0 % from the shortest to the longest of all 4 chains)
   MEASURE solleret_l2_slvt_share_pct 6.46 % PASS (limit at most 35.0 % of cells)
   MEASURE solleret_l2_hold_buffer_area_pct 4.48 % PASS (limit under 10.0 % of cell area)
   MEASURE solleret_l2_channel_max_um 11.994 um PASS (limit at most 12.0 um for every channel between partitions)
   MEASURE solleret_l2_die_aspect 2.0000 width/height PASS (limit 2.0 +/- 1.0 %, long edge south)
   MEASURE solleret_l2_south_pins_out_of_order 0 pins PASS (limit 0: the south edge west to east as the committed pin order)
   MEASURE solleret_l2_scan_chains_complete 32 chains PASS (limit 32, each from scan_in[i] to scan_out[i])
   MEASURE solleret_l2_scan_chain_spread_pct 0.11 % PASS (limit at most 5.0 % from the shortest to the longest of all 32 chains)

Sign-off's slack on the working build
-------------------------------------

``signoff run signoff/solleret_l2.toml --only slack -j 4``, started at 17:58 UTC:

.. code-block:: text

   figures: period_ns=0.943 setup_slack_ns=0.011627 hold_slack_ns=0.003477
   SIGNOFF PARTIAL solleret_l2 (not signed off): 1 passed

.. list-table:: Worst slack of each mode (ps)
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
     - Worst setup end at SS
   * - func
     - +11.6
     - +3.5
     - u_bank3/req_data[48] from u_xbar_req.haul_payload[419]
   * - shift
     - +618.8
     - +3.5
     - u_rst.u_core_sync.first_stage from rst_n
   * - capture
     - +143.8
     - +3.5
     - u_testclk.u_gate0.u_icg/ENA from scan_en

The worst hold end at FF in every mode is u_link3.u_req_queue.entry[117]/SI from
u_link5.u_req_queue.entry[202]. In capture at SS the worst hold is the port path
cu7_req_data[53] to u_port7.pin_data[53] at +5.9 ps.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record`` in a fresh clone of 0c4eda7,
build folder empty, started at 17:58 UTC on 2026-12-24. It built both levels from synthesis, ran
each level's whole sign-off run with ``--record`` and its shift run (power and ir), then ``make
checks``, ``make flat-timing`` and the chain flush. The four layout hashes equal those of the
working build above. The top's synthesis gives 47,787 cells with the bank's views of this grid.

Bank, ``signoff run signoff/l2_bank.toml -j 10 --record`` (17 min):

.. code-block:: text

   figures: ... synth_cells=23419 ... cell_area_um2=3812.7 wire_length_um=2.801e+05 power_mw=69.303 period_ns=0.943 setup_slack_ns=0.034465 hold_slack_ns=0.011183 timed_endpoints=37779 exceptions=5 excepted_endpoints=0
   SIGNOFF PASS l2_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The bank's ir reads 0.28% on VDD and 0.46% on VSS; its shift run 9.58 mW, 0.04% and 0.05%.

Top, ``signoff run signoff/solleret_l2.toml -j 10 --record`` (1 h 40 min, 5,995 s):

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1076 s
   PASS  ir           2 of 2 items passed, 1473 s
   PASS  drc          3 of 3 items passed, 3778 s
   PASS  exceptions   3 of 3 items passed, 5991 s
   PASS  constrained  26 of 26 items passed, 5992 s
   PASS  clocks       21 of 21 items passed, 5992 s
   PASS  sdc          31 of 31 items passed, 5995 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=11910 wire_length_um=2.2536e+06 power_mw=580.97 period_ns=0.943 setup_slack_ns=0.011627 hold_slack_ns=0.003477 timed_endpoints=1.2868e+05 exceptions=13 excepted_endpoints=508
   SIGNOFF PASS solleret_l2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its 54 slack items read the same figures as the slack run on the working build above. The record
rows of both levels in ``runs/signoff.csv`` come from these two runs.

The top's ir reads 2.39% on VDD (16.76 mV at ``clkbuf_20_25_0__09855_``, a core-clock buffer in the
north strip at (149.0, 346.1) um) and 1.93% on VSS (13.51 mV at the same cluster). The cluster is
the top's worst point on both nets; on 35b0cf6 the worst points were a spine buffer at 1.88% and
the north edge at 1.67%. Its shift run reads 16.1 mW, 0.61% and 0.40%.

Maps drawn by ``checks/ir_map.py`` from this run's ``ir/NET.voltage.csv``, 1 um a pixel, north up,
blue at no drop and red at 16.8 mV (2.4%): ``ir_func_VDD.png``, ``ir_func_VSS.png`` and, from the
shift run, ``ir_shift_VDD.png`` and ``ir_shift_VSS.png``. The layout
pictures are ``final.png`` here and ``runs/l2_bank/final.png``.

Summed IR drop, from ``make checks`` in the release run:

.. code-block:: text

   MEASURE ir_sum_func_VDD_pct 2.394 % PASS (limit at most 2.4 %: top cells 2.394; partition cells 1.698, top at the partition 1.418 + partition 0.280)
   MEASURE ir_sum_func_VSS_pct 2.082 % PASS (limit at most 2.4 %: top cells 1.930; partition cells 2.082, top at the partition 1.622 + partition 0.459)
   MEASURE ir_sum_shift_VDD_pct 0.608 % PASS (limit at most 2.4 %: top cells 0.608; partition cells 0.042, top at the partition 0.006 + partition 0.036)
   MEASURE ir_sum_shift_VSS_pct 0.403 % PASS (limit at most 2.4 %: top cells 0.403; partition cells 0.059, top at the partition 0.007 + partition 0.052)

The functional VDD sum is the top's own cluster, 0.04 mV inside the limit. Eleven clock buffers of
the core clock's tree stand within 139 to 159 um in x and above 336 um in y: levels 14 to 23 of one
branch of ``_09855_`` and one leaf, so every one of them switches each cycle. The partitions' cells
sum 1.70% and 2.08%.

Flat timing in the release run reads the same twelve figures as the working build above, every one
passing (capture setup +119.5 ps at SS, function setup +7.3 ps at SS, hold +4.4 ps at FF). The chain
flush on the final netlists passes the bank's 4 segments and the top's 32 chains, with scan_phase
(``MEASURE solleret_l2_shift_sim_chains_passing 32 chains PASS``). ``make signoff`` exited 0 at
21:00 UTC, 3 h 3 min after it started. The own layout checks read the figures of the working build.

CI
--

``env -i PATH=/usr/local/bin:/usr/bin:/bin:/opt/eda/bin HOME=<empty> THREADS=4 .ci/run`` in a
fresh clone of 0c4eda7, beside the release run: 13 passed, 0 failed, in 14 minutes.
