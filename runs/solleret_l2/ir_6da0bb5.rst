Top functional IR drop: channel straps
======================================

The whole run of 35cfb40 failed the top's functional IR drop: 4.47% on VDD and 6.11% on VSS, at
most 2.4%. This record traces that drop and gives the fix of flow commit 6da0bb5.

Runs
----

Both runs are ``signoff run signoff/solleret_l2.toml --only power,ir``, each on its own build from
an empty folder (``make l2_bank THREADS=8``, then ``make solleret_l2``), after the bank's whole run
in the same build, so that each bank counts with its own run's 69.56 mW.

* Layout of 35cfb40 (final DEF e688c9a7dcbc886f), rebuilt at 251c549, 8 threads: 583.6 mW.
* Layout of 6da0bb5 (final DEF dd425fbf773f6397), 4 threads: 583.1 mW.

Cause
-----

Each row cell takes its current from the M1 rails, 0.018 um wide, which sign-off reads at
1.268 ohm a square, 70 ohm a um. The die-wide M7 pattern of the top grid puts a VDD and VSS pair
every 10.8 um from the core's edge. The 12 um channels between partitions repeat every 155.04 um,
so that pattern lands at a different place in each channel: 7.4, 3.6 and 10.6 um from the west
edge of the first, second and third channel. A pair at a partition's edge is cut along the
partition. So the rows of the third channel were fed from one pair at their east end, and the
five clock buffers at its west end (clkbuf_4_2_0__09855_, clkbuf_14_46_0__09855_,
clkbuf_15_13_0__09855_, clkbuf_16_2__f__09855_ and clkbuf_leaf_427__09855_, all BUFx8 to BUFx12f,
at x 500.3 to 505.3 um, y 157.7 um) drew their current over up to 10 um of rail.

Fix
---

Each channel gets two M7 pairs of its own, 2.4 and 8.4 um from its west edge, laid with the
column pitch so that all three channels get them at the same place (``channel_m7_offsets`` in
``flow/solleret_l2/settings.tcl``). No channel cell is then more than about 2.7 um of rail from a
pair. The routed top keeps no router violation; the flow reads setup +18.0 ps at SS and hold
+4.3 ps at FF, as on 35cfb40.

Result
------

Worst drop in each region of the die, functional workload, typical corner. The partitions' row is
the drop that the solver reports for the partition instances, which draw their current through
their M6 pins.

.. list-table::
   :header-rows: 1

   * - Region
     - 35cfb40 VDD
     - 35cfb40 VSS
     - 6da0bb5 VDD
     - 6da0bb5 VSS
   * - First channel, south row
     - 1.60%
     - 1.72%
     - 0.80%
     - 0.72%
   * - First channel, north row
     - 2.34%
     - 2.02%
     - 0.58%
     - 0.53%
   * - Second channel, south row
     - 0.38%
     - 0.41%
     - 0.19%
     - 0.21%
   * - Second channel, north row
     - 1.97%
     - 1.91%
     - 0.82%
     - 0.70%
   * - Third channel, south row
     - 4.52%
     - 6.20%
     - 0.57%
     - 0.71%
   * - Third channel, north row
     - 2.79%
     - 4.10%
     - 0.51%
     - 0.60%
   * - Spine
     - 1.94%
     - 1.52%
     - 2.10%
     - 1.91%
   * - Partitions (worst pin)
     - 1.92%
     - 2.02%
     - 1.92%
     - 2.02%
   * - Pin-edge strip (south)
     - 1.55%
     - 1.33%
     - 1.34%
     - 1.18%
   * - North strip
     - 1.59%
     - 1.60%
     - 1.21%
     - 1.92%
   * - West strip
     - 1.29%
     - 1.51%
     - 1.38%
     - 1.26%
   * - East strip
     - 0.87%
     - 1.12%
     - 1.25%
     - 1.40%

.. code-block:: text

   35cfb40  FAIL  ir  drop/VDD: 4.5234 % (at most 2.4), 31.7 mV at clkbuf_4_2_0__09855_ (500.796, 157.68)
                      drop/VSS: 6.2033 % (at most 2.4), 43.4 mV at clkbuf_4_2_0__09855_ (500.796, 157.95)
   6da0bb5  PASS  ir  drop/VDD: 2.0991 % (at most 2.4), 14.7 mV at clkbuf_8_1_0_clk (309.798, 196.02)
                      drop/VSS: 2.0209 % (at most 2.4), 14.1 mV at u_bank6 (428.499, 274.674)

Every channel now drops less than 0.9%. The new layout's own placement and tree moved the rest by
up to 0.3 points either way: the spine's worst VDD point is now a clock buffer of the new tree,
clkbuf_8_1_0_clk, at 2.10%, and the north strip's worst VSS point a clock buffer at its edge, at
1.92%.

What is left
------------

The top now meets sign-off's 2.4% on its own. The summed drop, top plus partition, does not: with
the bank's own 1.39% (VDD) and 1.32% (VSS), it is about 3.5%, against 2.4%. The top's share is
mostly the drop from the bumps to the partitions, 1.9% to 2.0%, and it follows the bump
lines: a partition whose centre lies under a line of one net drops about 0.8% on that net and
about 1.9% on the other, whose lines stand 50 um to either side. That current crosses the die on
M8, whose pairs of 1.6 um every 5.4 um already fill 78% of the layer. The plan's budget of 2.0% in
the top and 0.4% in the partition assumed 1.2 to 1.5 W/mm2; these runs draw 583 mW on 0.246 mm2,
2.4 W/mm2, and each bank 69.6 mW on 0.0205 mm2, 3.4 W/mm2.

Maps
----

Drawn by ``checks/ir_map.py`` from each run's ``ir/NET.voltage.csv``, 1 um a pixel, north up, blue
at no drop and red at 16.8 mV (2.4%), white above it. Partitions are grey.

- ``ir_func_VDD_35cfb40.png``, ``ir_func_VSS_35cfb40.png``: the layout of 35cfb40.
- The maps of 6da0bb5 were drawn the same way; ``ir_func_VDD.png`` and ``ir_func_VSS.png`` now hold
  those of 7caeacd, whose channels and drop match (``runs/solleret_l2/signoff_7caeacd.rst``).
