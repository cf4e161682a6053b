Bank grid under the top's M7 landings
=====================================

The summed functional drop of the top and the bank read about 3.4% against 2.4%. The plan gives
the bank 0.4% of 0.7 V (2.8 mV). The bank's own share was 1.388% on VDD and 1.324% on VSS in the
whole sign-off run l2_bank_base, on the bank built from the grid settings of 4b7384f. This record
finds where that drop sits, moves the bank's densest macros and its M5 straps under the top's M7
landings, and measures the result. The sources stay where the top's M7 lands: pairs every 10.8 um
from 2.7 um off the bank's west edge, as the top's settings lay them. The top is unchanged.

Cause
-----

In l2_bank_base the drop sat on the small macros, not on the logic or the data macros.

.. list-table:: Worst drop per kind of load, l2_bank_base, functional peak (69.56 mW, TT)
   :header-rows: 1

   * - Load
     - Power and density
     - Worst drop VDD / VSS
   * - Miss-table halves (fakeregfile_32x46), flush with the east edge
     - 6.35 mW each on 102 um2, 62 W/mm2
     - 9.72 / 9.27 mV
   * - Tag ways (fakeram7_64x28), flush with the west edge
     - 3.50 mW each on 88 um2, 40 W/mm2
     - 5.00 / 4.61 mV
   * - Data chunks and dirty masks
     - 6.2 and 4.8 mW on 1,404 and 702 um2, 4.4 and 6.9 W/mm2
     - 0.86 / 0.88 mV
   * - Standard cells (13.2 mW)
     - about 1.0 W/mm2
     - 3.64 / 3.31 mV, east edge

The macro figures are the kit's Liberty power plus the SRAM estimates of 'Solleret-L2
requirements', so they are estimates. The solver lumps each macro pin's current at the pin's
centre. Every miss-table half therefore pulled 9.1 mA into the centres of its eleven 0.096 um M4
VDD pins at x = 139.79 um. The last VDD landing is at x = 132.3 um, so that current ran 7.5 um east along the M6 straps, down the two
M5 VDD straps that crossed the macro (1.3 and 1.4 um either side of the centre) and along the M4
pins (5.1 ohm a um). The tag ways' centres stood 4.8 and 6.0 um from the landings at 2.7 and
13.5 um, with M5 VDD straps 1.3 and 1.4 um either side.

We split the drop by scratch runs of the solver with the inputs of l2_bank_base (its powers,
resistances and source points), the grid rebuilt by the grid builder on the routed layout and the
cells left where they were. Their source boxes were 0.66 um wide, so that each held a node of
the solver's 0.64 um M6 mesh. So set up, they reproduced 9.72 and 9.27 mV exactly. Setting one
layer's resistance to nearly zero gave the share of each layer in the worst drop on VDD:

.. list-table:: VDD drop with one layer made ideal, base layout (scratch runs)
   :header-rows: 1

   * - Ideal
     - Miss-table half
     - Tag way
   * - none
     - 9.72 mV
     - 5.00 mV
   * - M4 (the macros' pins)
     - 6.71 mV
     - 1.06 mV
   * - M5
     - 5.75 mV
     - 3.58 mV
   * - M6
     - 4.13 mV
     - 3.27 mV
   * - M5, V5 and M6
     - 3.44 mV
     - 2.57 mV
   * - V4 or V5
     - 9.08 or 9.10 mV
     - 4.78 or 4.74 mV
   * - M1 to V3 (rails)
     - 9.24 mV
     - 4.99 mV

So the drop was the path from the landings to the dense macros: about 6 mV in the M6 and M5
between the last landing and a miss-table half, and 3 to 4 mV in the macros' own M4 pins between
the pin centres and the nearest M5 straps. The rails and the cuts gave under 1 mV. An M7 pair over
the bank's east edge (a change to the top, x = 142.6 um) would have cut the miss-table halves to
5.22 mV in a scratch run and left the tag ways at 5.00 mV (0.71%).

Fix
---

- Every fourth M5 pair stands centred under an M7 pair, VDD first, so each landing drops straight
  to M5 (M5 offset 2.532 um, VDD centres 2.748 um plus 2.7 um steps).
- The tag ways and the miss-table halves are each centred under an M7 pair: the westmost and the
  eastmost under which they fit (centres 13.687 and 132.262 um). The tag ways move 6.2 um east and
  the miss-table halves 7.5 um west. Logic fills the strips left at the edges, 6.2 and 7.5 um wide
less the 1.08 um halo.
- A macro, or a pair of chunks, steps west a site at a time until no M5 strap covers only the end
  of a supply pin. Such a strap gets a fixed via whose 0.096 um M4 landing breaks M4.W.3, and the
  first flow run stopped on it (a miss-table half, then chunks 0 and 1). Chunks 0 and 1 moved
  0.486 um west, and the miss-table halves stand 0.23 um west of centre.
- ``flow/l2_bank/ir_sources.py`` stops if the bank's settings assume another M7 pattern than the
  top's settings lay. A copy of the settings with the first pair at 2.9 um made it stop.
- ``flow/pdn.tcl`` takes an optional first net for each strap set, in the branch that only the bank
  uses. The top has its own grid script, so its grid is unchanged.

Tries
-----

.. list-table:: Functional peak, TT. Scratch runs are on the base layout with the grid rebuilt.
   :header-rows: 1

   * - Try
     - Change
     - Layout and run
     - VDD
     - VSS
   * - base
     - grid of 4b7384f
     - l2_bank_base (whole run)
     - 1.388%, 9.72 mV, u_payload_low
     - 1.324%, 9.27 mV, u_payload_high
   * - a
     - miss-table halves under the last M7 pair
     - scratch
     - 0.714%, 5.00 mV, tag way 2
     - not run
   * - b
     - M5 pairs every 1.35 um over the tag ways and miss-table halves (a macro grid)
     - scratch
     - 1.330%, 9.31 mV, u_payload_low
     - 1.155%, 8.09 mV, u_payload_low
   * - c
     - M5 pairs under the M7 pairs, and a
     - scratch
     - 0.650%, 4.55 mV, tag way 2
     - 0.659%, 4.61 mV, tag way 2
   * - d
     - c, and the tag ways under the second M7 pair
     - scratch
     - macros 1.96 mV at most
     - macros 2.20 mV at most
   * - try1
     - d, with the steps clear of the M5 straps
     - commit 482b555 (the next commit changes comments only), flow, l2_bank_try1 (power, ir)
     - 0.280%, 1.96 mV, tag way 2
     - 0.459%, 3.22 mV, u_payload_high

Try b made things worse. The macro grid replaced the core's M5 straps over each macro with straps
of the macro's own height, so tag way 1 met only one M6 VDD strap. Tries c and d left the cells
under and beside the moved macros unplaced, so only their macro figures count.

.. code-block:: text

   PASS  ir  drop/VDD: 0.28 % (at most 2.4), 1.96 mV at u_pipe.g_tag[2].u_tag.u_macro (13.687, 129.36)
             drop/VSS: 0.45943 % (at most 2.4), 3.22 mV at u_miss_table.u_payload_high.u_macro (132.262, 112.944)
   PASS  power  69.3 mW on the run test=workload, mode func, corner TT

What is left on VSS is the miss-table halves' own pins. Their centre stands 0.374 um from the
nearest VSS strap, and made ideal, M4 takes the VSS worst to 1.62 mV (a scratch run on the layout
of try1). A centred half would stand 0.144 um from each net's strap, but then the outer straps
cover 8 nm less than a pin's end on both sides. VDD meets the plan's 0.4%. VSS meets the 0.6%
aimed at here but not the plan's 0.4%.

Flow and checks of try1
-----------------------

The flow's final report: setup +26.1 ps at SS, hold +11.4 ps at FF, 0 router violations, 508 hold
buffers (1.11% of cell area), SLVT 5.83%. The flow was not rerun on the grid of 4b7384f, so no
flow figures of the base stand beside these. The worst setup path is still the atomic forwarding
loop (u_pipe.result_new_word to u_pipe.rsp_err).

Sign-off's slack check alone ran on the layout of try1 (run l2_bank_slack1) and passed 54 of 54
items: setup +34.5 ps at SS and hold +11.2 ps at FF, every mode. l2_bank_base read +22.7 ps and
+10.8 ps.

The grid, routing and drc checks ran on the layout of try1 (run l2_bank_drc1) and passed:

.. code-block:: text

   PASS  grid     7 of 7 items passed
   PASS  routing  6 of 6 items passed (0 violations, 0 opens of 27033 nets, 0 shorts, 0 nets above M5)
   PASS  drc      3 of 3 items passed
          note: the deck ran on 45 of the die's 225 windows; --seed draws others
          note: 55935 markers lie in 12 rules that stock blocks break too, and are not judged

l2_bank_base had 54,575 such markers in 11 rules. Both counts are of sampled windows, so they
don't compare one for one. The new classes are GATE.S.1 and V1.S.4 with one marker each,
neither under a grid strap, and the 34 V4.M5.AUX.2 markers of the base are gone. The deck judged
none of them.

With the top's own drop in its whole run of 7caeacd (record signoff_7caeacd: 2.075% VDD, 2.021%
VSS), the sums would be 2.36% and 2.48% against 2.4%, from 3.46% and 3.35%. The summed check
itself was not run, since it reads the top's report. The top stays over its own 2.0% share.
Shift mode was not measured on try1.

Maps
----

``checks/ir_map.py`` drew both from l2_bank_try1's ir/NET.voltage.csv, 0.54 um a pixel, north
up, with the full scale at 2.8 mV (the plan's 0.4%) instead of the default 16.8 mV, under which the
whole bank is blue. Pixels above the scale are white: on VSS, the centres of the two miss-table
halves.

- ir_func_VDD_482b555.png, ir_func_VSS_482b555.png: run l2_bank_try1.

Outcome
-------

The main line keeps the bank grid of 4b7384f for now. The combined build of this grid with the
top's checkerboard (``runs/solleret_l2/grid_ce15d78.rst``) passes the bank's whole run and the
summed IR drop, and its top missed hold at four port registers; the bank grid joins the main line
with a top that passes.
