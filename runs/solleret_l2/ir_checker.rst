Top functional IR drop: bumps in a checkerboard
===============================================

The summed functional IR drop of the top and the bank was 3.46% on VDD and 3.35% on VSS on the
layout of 7caeacd, against 2.4%. The top's share was 2.075% and 2.021% (sign-off's ir item), and it
followed the bump lines: a partition under a line of one net dropped about 0.8% on that net and
1.9% on the other (``runs/solleret_l2/ir_6da0bb5.rst``). This record tries a checkerboard of
bumps, flow commit 120d9ce. The drop at the partitions falls by 0.4 to 0.5 points. The top's
worst point does not move, since it is a cluster of clock buffers in the spine whose drop is
mostly in its own rails.

Change
------

* Bumps stay on the 50 um pitch, 14 columns of 7, and VDD and VSS now alternate along every row
  and every column, from VDD at the south-west corner: 49 bumps a net. Every column carries both
  nets.
* Under each column six M9 straps of 1.96 um at 4.0 um stand under the 25 um pad, 21.96 um from
  edge to edge, VDD and VSS alternating. Each pad feeds only its own net's three straps
  (``flow/solleret_l2/bumps.toml``: five source points on each of them, 735 a net). A strap runs
  under the other net's pads without a source there.
* The kit's rules allow M9 up to 2.0 um wide (M9.W.5). The grid builder drops a strap that stands
  closer than about 2 um to a strap of the other net: at 8 straps of 1.96 um at 3.0 um (1.04 um
  apart) and at 3.96 um (2.0 um apart) it laid only the first net's straps, and at 4.0 um it laid
  all of them. Six straps a column give 5.88 um of M9 a net a column, 11.76 um a net every 100 um,
  where the old lines gave 10.8 um.
* M8 (pairs of 1.6 um every 5.4 um), M7 and every via rule are unchanged. M8 joins M9 with
  ``-cut_pitch 0.114``: 2,730 V8 arrays on VDD and 2,688 on VSS, as before.

Estimate
--------

Worked out before the IR run. The top draws 583 mW at 0.7 V, 0.83 A on each net: 3.4 A/mm2 over the
die and 4.9 A/mm2 over the partitions (eight times 69.6 mW on 0.0205 mm2). M8 and M9 are
0.401 ohm a square in sign-off. M8 gives each net 1.6 um every 5.4 um, 1.35 ohm a square east to
west. Three M9 straps of 1.96 um give a net 0.068 ohm a um north to south under each column.

* M8, old pattern: the point halfway between two lines of one net lies 50 um from each and
  37.5 um from the pads' edge. At 4.9 A/mm2, J R a^2 / 2 gives 4.6 mV (0.66%) from the pads' edge
  and 8.2 mV (1.2%) from the lines' centres.
* M8, checkerboard: no point is more than 25 um from a column, 12.5 um from a pad's edge: 0.5 to
  2.1 mV (0.07 to 0.29%).
* M9, checkerboard: each net's three straps carry the current of a band 50 um wide,
  2.4e-4 A/um, and pads of one net stand 100 um apart along a column, which leaves 75 um of strap
  without a source. Alone that strap would drop 11.6 mV (1.7%) at its middle. But that middle
  lies level with the net's pads in the two columns beside it, 50 um away across M8, so it is
  fed from four sides.
* Both layers together, in a 2-D resistive model of one period of the pattern (M8 east to west,
  M9 north to south under the pads, pads as ideal sources, 1 um grid, uniform current; a scratch
  computation, not kept in the repository): the old pattern drops 6.9 mV (0.98%) at 4.9 A/mm2
  and the checkerboard 4.3 mV (0.62%).

So the bump-to-M8 share of the drop should fall by about 0.35 points, and by up to 0.5 points
where the old lines were farthest, since the measured difference between the two nets under a
line (1.1 points) was larger than the model's (0.8 points). The rest of the top's drop, from M8
down through M7 to the partitions' M6 and along the M1 rails of the channels and strips, stays.
Expected: the worst partition at about 1.5% in place of 1.92% and 2.02%. The estimate left out
the spine's clock buffer, which read 2.10% on VDD on 6da0bb5.

Build and runs
--------------

``make solleret_l2 THREADS=4`` rebuilt every top stage to GDS from the floorplan on. The bank
was not rebuilt: make ran with ``-o`` on the bank's database, GDS and views, so that its GDS
(5fb5fa985a78bd37, as on 7caeacd) still matches its own sign-off run, whose 69.56 mW the top's
power check counts for each bank. The top's final DEF is da940694f14d3c70. The build ran on the
scripts of 120d9ce before their comments were final; the commands and settings are the same.

The flow's final report, 120d9ce against 7caeacd:

.. list-table::
   :header-rows: 1

   * - Figure
     - 7caeacd
     - 120d9ce
   * - Setup at SS
     - +20.0 ps
     - +19.1 ps
   * - Hold at FF
     - +4.3 ps
     - +4.3 ps
   * - Router violations
     - 0
     - 0

The ECO added, resized or moved 123 cells, and hold buffers take 4.84% of cell area in the flow's
report.

``signoff run signoff/solleret_l2.toml --only power,ir -j 4 --out build/signoff/top_ir_checker``,
on the layout of 120d9ce:

.. code-block:: text

   PASS  power   583.1 mW on the run test=workload, mode func, corner TT
   PASS  ir      drop/VDD: 2.2064 % (at most 2.4), 15.4 mV at clkbuf_8_1_0_clk (309.798, 196.02)
                 drop/VSS: 1.9977 % (at most 2.4), 14 mV at clkbuf_8_1_0_clk (309.798, 195.75)

``signoff run signoff/solleret_l2.toml --only grid,routing -j 4 --out
build/signoff/top_grid_checker``, on the same layout:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 188 s
   PASS  routing      6 of 6 items passed, 448 s

Result
------

Worst drop in each region, functional workload, typical corner. The first two columns are the
run of 6da0bb5 (``runs/solleret_l2/ir_6da0bb5.rst``), whose channels and drop match those of
7caeacd. The partitions' row is the drop at the partition instances.

.. list-table::
   :header-rows: 1

   * - Region
     - 6da0bb5 VDD
     - 6da0bb5 VSS
     - 120d9ce VDD
     - 120d9ce VSS
   * - Partitions (worst)
     - 1.92%
     - 2.02%
     - 1.42%
     - 1.63%
   * - Spine
     - 2.10%
     - 1.91%
     - 2.21%
     - 2.00%
   * - North strip
     - 1.21%
     - 1.92%
     - 1.36%
     - 1.79%
   * - West strip
     - 1.38%
     - 1.26%
     - 1.56%
     - 0.99%
   * - East strip
     - 1.25%
     - 1.40%
     - 1.27%
     - 1.48%
   * - Pin-edge strip (south)
     - 1.34%
     - 1.18%
     - 1.30%
     - 1.20%
   * - Channels (worst)
     - 0.82%
     - 0.72%
     - 0.95%
     - 0.88%

Each partition instance on the layout of 120d9ce:

.. list-table::
   :header-rows: 1

   * - Partition
     - VDD
     - VSS
   * - u_bank0
     - 1.32%
     - 1.30%
   * - u_bank1
     - 1.11%
     - 1.41%
   * - u_bank2
     - 1.33%
     - 1.17%
   * - u_bank3
     - 1.20%
     - 1.45%
   * - u_bank4
     - 1.08%
     - 1.63%
   * - u_bank5
     - 1.36%
     - 1.28%
   * - u_bank6
     - 1.08%
     - 1.58%
   * - u_bank7
     - 1.42%
     - 1.32%

The partitions fall by 0.50 points on VDD and 0.39 on VSS, about as estimated, and no partition
now sits 1.1 points apart on its two nets. The top's item does not fall: 2.206% on VDD (2.075% on
7caeacd) and 1.998% on VSS (2.021%). Summed with the bank's own 1.388% and 1.324%, the project's
sum of worst points is 3.59% on VDD and 3.32% on VSS, against 2.4%; at the partitions alone the sum
is 2.81% and 2.95%.

What limits the drop
--------------------

The worst point of both nets is the clock trunk in the spine. About 50 cells of the trees of clk,
tclk and u_testclk's clock nets (clkbuf_2_0_0_clk to clkbuf_12_1__f_clk, clkbuf_2_0_0_tclk to
clkbuf_9_0_0_tclk, and the core clock mux u_testclk.u_core_clk_mux among them) stand in the six
rows from y 194.4 to 197.1 um, between x 307 and 314 um. The nearest M7 pairs stand at x 305.3
and 316.1 um. In the worst row, the cells next to the straps read 5.1 mV on VDD and 4.6 mV on
VSS, and the trunk reads 15.4 and 14.0 mV. So about 10 mV (1.4%) of the worst drop is in up to
5 um of M1 rail (70 ohm a um), and the bump pattern sets only the 5 mV below it. That buffer read
14.7 mV on 6da0bb5, when it stood 16 um from a VDD line. Its nearest VDD bump is now 33 um away,
and it reads 0.7 mV more.

The north strip's worst VSS point (1.79%) is clkbuf_14_8_0__09855_ at the die's north edge, and
the west strip's worst VDD point (1.56%) clkbuf_18_3__f__09855_: both are clock buffers, so their
drop is most likely rail drop as well. This run did not trace them.

At the partitions 1.1 to 1.6% is left. The model puts 0.6% of it between the bumps and M8. The
rest lies between M8 and the partitions' M6 pins; this run did not split it further.

The next changes therefore lie below M8: an M7 pair of the top grid over the clock trunk in the
spine, as each channel got its own pairs in 6da0bb5, or the trunk's buffers spread along the
spine. Neither is part of this change.

Outcome
-------

The main line keeps the bump lines. With the checkerboard the summed drop at the partitions alone
is still 2.81% and 2.95%, over 2.4%, and the top's worst point rises by 0.13 points on VDD. The
scripts of 120d9ce stay in the history for a later grid that also mends the spine's rails. A
change of the bump pattern is a change of the plan's power section, which then needs its review.

Not run
-------

* drc. The whole top's drc item ran 50 to 66 minutes at 10 to 14 threads. The new M9 straps are
  1.96 um wide, within M9.W.5's 2.0 um, and 2.04 um apart, over the 1.0 um that M9.S.8 asks.
* The shift workload's IR run, flat timing and the project's own checks on this build.
* The specification's power section and the integration notes still describe bumps in lines.
  They are not changed with this trial.

Maps
----

Drawn by ``checks/ir_map.py`` from ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the run
of 120d9ce above, 1 um a pixel, north up, blue at no drop and red at 16.8 mV (2.4%), white above it.
Partitions are grey.

- ``ir_func_VDD_checker.png``, ``ir_func_VSS_checker.png``.
