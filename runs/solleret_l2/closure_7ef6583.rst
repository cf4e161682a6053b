Top on flows 4415245 to 7ef6583: the findings of the whole runs of f482228 and e865d59
======================================================================================

This record holds the runs that answered the top's whole sign-off run of flow f482228 and the run
of slack and electrical on e865d59: 26 V1.S.3 markers at the ends of the grid's V1 arrays, function
hold at FF 4.0 to 4.5 ps short from the partitions into the long-haul registers, and five pins over
the slew limit on nets from partition outputs. RTL is that of e56f4f0 in every run. The bank is
that of flow 7ac4c8e in every run (final DEF b5e39bd65a48993a). Each flow run went through
``make solleret_l2`` from an empty build folder or from the stage that changed, at THREADS=8 but
the last two, which ran at THREADS=4. Slack is the flow's own, at SS for setup and FF for hold, on
extracted wires from the route on.

Causes found
------------

* V1.S.3: the deck takes a V1 cut edge as capped only where M2 reaches more than 5 nm past it,
  since it shrinks M2 by 2.5 nm a side first. The grid's V1 arrays under the M7 straps ended their
  M2 landings exactly 5 nm past the end cut on f482228. Longer landings take tracks beside the via
  stacks: at 7 nm the routed top kept 209 router violations; at 6 nm the route closed, but the
  test-mode ECO's router left 79 and setup fell to -877.6 ps. The grid step now drops end cuts
  from each array (8 to 7), one pitch at a time, and grows both enclosures by half a pitch a side,
  so that the end-cap is 6 nm or more and the landings keep the extent that the grid builder draws.
* Function hold into the long-haul registers: sign-off reads the paths that a partition launches
  flat, through the partition's netlist and wires, and there they hold 4 to 5 ps less than through
  the partition's timing view (e865d59: +0.6 ps in the flow, -4.0 ps in sign-off; f482228: +0.2
  and -4.5). The tree stage and the ECO now repair those paths to 8 ps more; the margin comes off
  before each stage reports.
* Slew on partition outputs: repair does not buffer a net whose driver is a partition's pin, and
  the wire from that pin to the first load broke the limit (f482228: 5 pins at 0.322 to 0.348 ns
  at SS in sign-off). A step buffers such nets with a BUFx4f beside the pin.
* The ECO's router in the spine: with the partition-output buffers and stronger drivers added on
  the routed top, the ECO's router left violations at the M7 straps' via stacks in the spine, which
  no round of rerouting closed (table below). At the end of the global route stage 45 nets were
  still over a slew or load limit, 30 of them from partition outputs: the stage's repair runs
  before its second global route, whose detours make the slew. The same steps now run on that
  second route, before the detailed route, and the ECO has little left to change.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 12 20

   * - Run
     - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Router violations, cells changed
   * - working tree of 4415245: V1 end cuts dropped, partition hold margin 8 ps, partition-output
       buffers in the ECO, one round on the named nets
     - ECO, final
     - 
     - 
     - 32, in the spine (x 320 to 370 um, y 190 to 205 um); 35 hold buffers, 15 output buffers
   * - 4415245: up to four rounds, each also rerouting the nets of the cells within 2, 4 and 6 um
       of a violation (up to 2,505 nets)
     - ECO, final
     - +21.8
     - +0.9
     - 44, in the spine at the M7 straps' via stacks; 66 cells, 144 nets
   * - fd2699b: one round, then a whole detailed route on the old guides
     - ECO, final
     - +8.6
     - +0.1
     - 18 shorts in the spine; 7 pins over the slew limit, worst 0.335 ns
   * - scratch on the ECO's placement of fd2699b: every wire and guide removed, a global route on
       the stage's layer adjustment of 0.25, then a detailed route (4 threads, 4.7 minutes)
     - route
     - -162.3
     - +2.4
     - 0; 21 pins over the slew limit, worst 0.425 ns: a route from nothing undoes the repair
   * - scratch on the global route of fd2699b: nets over a limit at the end of the stage
     - global route
     - -129.8
     - -47.4
     - 45 nets over a limit, 30 from partition outputs, 15 from cells
   * - working tree of 7ef6583 with the steps before the second global route
     - global route
     - 
     - 
     - 0 drivers made stronger, 0 outputs buffered: the violations come with the second route
   * - 7ef6583: stronger drivers and partition-output buffers after the second global route
     - global route
     - -188.9
     - -47.0
     - 88 drivers made stronger, 56 outputs buffered; 44 pins over the stage's margin of 15%
   * - the same
     - route
     - +4.5
     - -33.5
     - 0
   * - the same
     - test-mode ECO
     - 
     - +0.2 (shift)
     - 0; 984 cells, 1,920 nets
   * - the same
     - ECO, final
     - +18.1
     - +1.1
     - 0; 47 cells, 108 nets; one more partition output buffered; no pin over a limit

Two runs of 7ef6583's ECO, on the same inputs at THREADS=4, wrote the same final DEF
(7206f1544ebb3cab...).

The final layout of 7ef6583: 79,364 logic cells, 12,056.6 um2, hold buffers 4.93% of cell area,
SLVT 6.40% of cells (flow's figures), latency 641.0 ps at SS with 62.7 ps of skew among the core
clock's registers, setup +18.1 ps at SS, hold +10.9 ps at SS and +1.1 ps at FF.
