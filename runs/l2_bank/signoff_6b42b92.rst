Bank sign-off on 6b42b92
========================

``make l2_bank THREADS=8`` built the bank from synthesis to GDS on flow commit 6b42b92 (RTL of
5a763fa). The whole ``signoff run signoff/l2_bank.toml`` took 22 min at ``-j 4``. Timing closed in
every mode at SS, TT and FF, and routing, DRC, LVS, IR drop, the grid, power, equivalence, gate
simulation, crossings and the RTL checks passed. The verdict is a fail on two items:

.. code-block:: text

   SIGNOFF FAIL l2_bank (not signed off): 26 passed; failed: mutants, record; not applicable: frozen,
   antenna, rebuilt, levels, goals, faults

The picture final.png beside this record is the routed bank as ``make l2_bank-pictures`` draws it,
scaled to 600 pixels.

Worst paths
-----------

.. code-block:: text

   setup/func/SS     +57.1 ps  u_release_track.outstanding[6][1]/QN -> u_release_track.outstanding[6][1]/D
   hold/func/FF       +9.7 ps  u_pipe.result_new_word[54]/QN -> u_pipe.amo_other_word[50]/SI
   setup/capture/SS +288.9 ps  scan_en -> u_pipe.write_data[1][11]/SE
   setup/shift/SS  +1661.7 ps  rsp_credit -> u_issue.rsp_credits[4]/D
   port_skew/func/SS 7.7 ps (at most 47.2 ps)   clock slew 28.4 ps (TT)

Paths that touch a macro rest on the macros' typical-only views, so they are estimates.

Changes since the record of cb34023
-----------------------------------

.. list-table:: Sign-off of cb34023 against 6b42b92
   :header-rows: 1

   * - Item
     - cb34023
     - 6b42b92
     - Change that made the difference
   * - routing
     - 3 M4 spacing markers
     - pass, 0 markers
     - Tag macros one row apart (6.27 um pitch)
   * - drc
     - 34 V1.S.3 markers
     - pass in 45 of 225 windows
     - M2 rails over the M1 rails, so the grid's V1 cuts sit on an M2 end-cap. A first rebuild with
       1.152 um M6 straps gave 32 M6.W.2 markers (M6 at most 0.64 um wide); the straps are now
       0.576 um pairs every 2.7 um.
   * - ir
     - 3.35% VDD, 3.75% VSS
     - 1.34% (9.4 mV), limit 2.4%
     - The grid of commit ad16b7a with the landings of the top's M7 straps as sources
   * - structure
     - ``test_mode`` unread
     - pass
     - ``test_mode`` listed as an allowed unread input: a planned partition pin
   * - bench, coverage, gatesim
     - fail
     - pass; lines and branches 100%
     - Bench fixes of fb9a07a and earlier
   * - utilization (own check)
     - 51.4%
     - 53.06%
     - Core 142.61 x 142.56 um, from 144.45 um square

Failing items
-------------

``mutants``: 23 of 30 caught, 76.7% against at least 85%; the control draw passed at 85%. The
survivors touch the miss table's rotation, pseudo-LRU writes, the forwarded atomic's other lane, the
macro hold register in shift and the issue stage's late-data flag. Each needs a better bench test.

``record``: ``runs/signoff.csv`` has no row for the bank; a run with ``--record`` writes it, and is
made only once the other items pass.

The drop of 1.34% is within the locked limit of 2.4% but over the partition's planned share of 0.4%.
The summed drop of top and partition could not be measured, since the top is not routed.

Later runs on the same layout
----------------------------

Sign-off refused the first shift-mode power run: its workload ran the core clock at 0.943 ns and
the shift mode is timed at 10 ns. The bench's shift run now prints its first burst's window, and the
shift configuration runs it with ``+period_ns=10``. ``signoff run signoff/l2_bank_shift.toml --only
power,ir`` then passed both:

.. code-block:: text

   power_mw 9.59 (macros 6.59)   ir_drop_pct 0.152 (1.06 mV)   window 1090 to 1190 ns

A second whole run on the same layout, with the new bench cases and ``--record``, wrote the bank's
21 main figures to ``runs/signoff.csv`` and passed the same 26 items:

.. code-block:: text

   SIGNOFF FAIL l2_bank (not signed off): 26 passed; failed: record; open: mutants

The record item failed only on the pending row that it had made stale, which is now removed. With
the row for mutants, the bank's verdict is OPEN.

New bench cases raised the mutant check to 25 of 30 (83.3%) and the control draw to 20 of 20, run
with ``--only mutants`` on the bench of the commit that follows 6b42b92 in the log. The bench's
README gives the five survivors and why each stays.

Whole run with the top's RTL of e56f4f0
---------------------------------------

The bank's layout and RTL are unchanged at e56f4f0, but its bench is the top's, whose pin register
raised the read-hit latency to 9 cycles. ``signoff run signoff/l2_bank.toml --record`` ran whole on
the bank's build at flow commit 05d6012 (final DEF hash 826e1b142015e7a5, as at 6b42b92):

.. code-block:: text

   SIGNOFF OPEN l2_bank (not signed off): 26 passed; open: mutants
   slack     setup +57.1 ps func SS, hold +9.7 ps func FF
   ir        1.343% VDD, 1.280% VSS (at most 2.4)
   power     69.57 mW
   mutants   24 of 30 (80%), control 20 of 20

Mutant 0 (``op == OP_READ`` with bit 3 of the opcode inverted, in the choice to send a request to
the miss table early) survived: the random run that had caught it no longer meets the case with the
new latency. The other five survivors are those that the bench's README explains. The shift run
(``--only power,ir`` of ``signoff/l2_bank_shift.toml``) read 9.59 mW and 0.152% drop, as before.

Not checked
-----------

The DRC deck ran on 45 of the die's 225 windows.
