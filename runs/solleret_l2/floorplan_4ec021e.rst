Top floorplan: from 12 um strips to a 35.64 um pin-edge strip
==============================================================

This record holds the placement and routing runs of the top that led to the floorplan of flow
commit 4ec021e, and the runs on it. The RTL of every run is that of the freeze, 5a763fa. The bank's
layout is that of 6b42b92 in all of them (its final DEF is unchanged by the flow edits of
4ec021e). None of the scratch runs below is committed; each names its change.

Placement experiments on the 12 um floorplan
--------------------------------------------

A scratch script read the top's ``3_scan_swap`` checkpoint of flow 6b42b92, set new guides, ran
global placement (timing-driven, routability-driven) and legalization, and routed the placed cells
globally with the flow's layer adjustment of 0.25 and ``-allow_congestion``. No run had a clock
tree. Slack is at the slow corner on placement estimates, after ``repair_design`` where named, so
it is not comparable with the flow's placed figure, which follows ``repair_timing``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Change from the committed guides of 6b42b92
     - Setup WNS (ps)
     - Overflow (tracks)
     - Die over capacity
   * - None (the committed guides), after repair_design
     - -361.4
     - 142,640
     - 15%
   * - No crossbar guide, links guided, density 0.6
     - -834.1
     - 70,272
     - 15%
   * - No guide at all, density 0.40
     - -775.0
     - 36,395
     - 8%
   * - West half for the crossbars and ports, east half for the links, density 0.45 (0.38)
     - -1,687.6 (-1,374.5)
     - 750,544 (923,898)
     - 47% (49%)
   * - Each port's and link's flops in a region under its own pins, the rest free
     - -1,356.9
     - 288,008
     - 39%
   * - The flops at the pins fixed above their pins, the rest free, density 0.40
     - -1,737.7
     - 76,896
     - 16%
   * - The same, with the crossbars in the west strip, the channels and the spine's west half
     - -586.3 after repair_design
     - 813,969
     - 40%
   * - The committed guides with the flops at the pins fixed above their pins
     - -321.6 after repair_design
     - 143,737
     - 14%
   * - The request crossbar's output and long-haul registers, with their multiplexers, by bank
       column in the spine; the other crossbar logic in the west channels and strip
     - -1,208.6 after repair_design
     - 1,126,782
     - 52%
   * - The committed guides without timing-driven placement
     - -1,023.9 after repair_design
     - 140,384
     - 14%

Global routing of the committed top after its clock tree, with an adjustment of 0.10 on every
layer in place of 0.25, still left 61,893 tracks and 19% of the die over capacity.

Two findings decided the next step. First, the unguided placements route far better but break
timing by 0.6 to 1.7 ns: the placer gathers the same bit of all eight ports around the crossbars'
multiplexers, scatters each port's ingress queue over 200 um or more, and moves egress registers to
the north strip. Second, every guide that keeps the crossbars and the port queues together packs
them into the 12 um strips beside the port end, and overflows there. The top's own logic is 37,600
cells, twice the 18,000 that sized the strips, and the crossbars and queues alone take about
5,500 um2 of cells before the tree and repair.

The floorplan of 4ec021e
------------------------

The requirements bound the top's channels at 12 um; the architecture had set every strip to the
same width. The new floorplan keeps the channels between partitions (11.99 um) and the spine
(11.88 um), and widens the strips along the die's edges: the pin-edge strip to 35.64 um and the west
and east strips to 34.99 and 35.08 um, which the 2:1 die then leaves. The die is 678.24 x
339.12 um. Scratch runs on this floorplan, each through the flow's own stages:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - Placed WNS, ps (report route)
     - After the tree: setup SS, hold buffers
     - Global route: first overflow
     - After repair on global routes
   * - W1: the old guides moved to the new strips, density 0.6
     - -46.3 (60)
     - -404.5 (scan_en), 10.50%
     - 24,044
     - not reached
   * - W3: crossbars in the pin-edge strip, west strip and spine's west half; delay cells for
       hold; scan_en kept out of the APB domain
     - -37.2 (3)
     - -278.2, 6.25%
     - 15,678
     - 39,000
   * - W4 (committed as 4ec021e): crossbars in the pin-edge strip and the west strip's lower half,
       channels beside u_bank1 kept free, density 0.4
     - -11.2 (0)
     - -68.9, 3.86%
     - 18,082
     - 24,802
   * - W5: W4 with the clock routed on M5 to M7
     - n/a
     - -78.7, 3.76%
     - 23,250 (skew 227 ps)
     - not reached
   * - W6: W4 with the flops at the pins fixed above their pins
     - -113.6 (1,802)
     - -128.9, 6.55%
     - 53,375 (WNS -529.8)
     - not reached
   * - W7: W4 with only the ingress entries fixed above their pins
     - -84.2 (1,640)
     - -118.8, 7.07%
     - 39,392
     - not reached

On W4 the clock tree builder's options ``-clone_clock_gates`` and ``-useful_skew 50`` built the same
tree as without them.

Routing on 4ec021e
------------------

``make solleret_l2`` on 4ec021e ran the flow to detailed routing. Global routing, with its
overflow allowed through to the detailed router, left 18,082 tracks after the first route and
24,802 after repair on the global routes; repair added 20,700 cells there. Timing on the global
routes: setup -249.2 ps SS, hold -41.1 ps FF, clock skew 135 ps at SS against 19.5 ps on the
placement's estimate. The detailed router stopped after five rounds with 10,486 violations (4,052
end-of-line keep-out, 2,861 shorts, 1,563 end-of-line spacing), 8,500 of them in the pin-edge strip
under the compute ports and 1,900 in the spine by ``u_bank1`` and ``u_bank2``. Extraction refused
the layout (RCX-0577, 4,414 faults), so the stage wrote no final database. A scratch call of the
router on the same global routes with a limit of 40 minutes stopped after 19 rounds at 9,498
violations: the count fell too slowly to reach 0.

Scratch runs toward the next commit
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run on 4ec021e
     - After the tree: setup SS, hold buffers
     - Global route: first, after repair (tracks)
     - Timing on global routes: setup SS
     - Detailed route: violations
   * - B1: pin-edge strip 47.52 um
     - -101.0, 4.15%
     - 3,406, 16,808 (92,042 cells)
     - -196.2 first, -360.5 after repair
     - not run
   * - B2: B1 with no setup repair on global routes
     - -101.0, 4.15%
     - 3,406, 13,533 (89,560 cells)
     - -284.3 after hold repair, hold -73.4 FF
     - 1,739 after 8 rounds (392 shorts, 178 of them within 10 um of the pin edge)

The clock tree that meets 16 to 20 ps of skew on the placement's estimate shows 109 to 135 ps on
the global routes. The latest registers are ingress entries behind their clock gates: each entry's
126 flops spread over up to 260 um of the pin-edge strip, so the gate's own tree is three or four
buffers deep, and the gate is clocked 250 to 370 ps before the flops it gates. The request
arbitration loop ends at those gates' enables (DR-13), so this early clock costs the loop most of
its miss.
   * - E: B2 with the cell-free band along the pins, placement density 0.3
     - n/a
     - 4,529, 7,377 (88,569 cells)
     - -425.2 after hold repair, hold -3.4 FF
     - 51 after 24 rounds, all in the spine by ``u_bank1``; final setup -336.9 ps SS on extracted wires

Run E's floorplan, with a second call of the router, is flow commit 7d557a2.

The routed top of 7d557a2
-------------------------

``make solleret_l2`` built the top to GDS. Figures from ``build/solleret_l2/reports/final.txt``
and the own checks (``make checks``):

.. code-block:: text

   router_violations 44 after two calls: 34 shorts, 9 end-of-line and 1 cut spacing, all in the
                     spine between x 305 and 338 um, y 191 and 202 um
   setup_wns_slow_ps -337.3   setup_tns_slow_ps -103028.0   hold_wns_fast_ps -3.2
   skew_slow_ps 57.1   latency_slow_ps 639.5   logic_cells 88,569   logic_area_um2 11,526.1
   solleret_l2_hold_buffer_area_pct 8.13 %   solleret_l2_slvt_share_pct 10.31 %
   solleret_l2_channel_max_um 11.994 um      solleret_l2_die_aspect 2.0000 (702.00 x 351.00 um)
   solleret_l2_scan_chain_spread_pct 0.12 %  32 chains, pin order and layers pass

The picture ``final.png`` beside this record is ``build/solleret_l2/pictures/final.png`` scaled to
900 pixels; ``placed.png`` is the placement of the same build.

Flat timing across both levels (``make flat-timing``: the top's and each bank's routed netlist and
SPEF, eight banks linked flat), worst path of each mode and corner:

.. code-block:: text

   func    SS  setup -293.7  u_xbar_req.haul_payload[574] -> scan_out[16]
               (next: cu7_req_valid -> u_port7.u_ingress.gen_entry[0] clock gate, -290.0)
   func    FF  hold   -3.2
   shift   SS  setup -117.9  rst_n -> cu0_req_ready (output timed on sclk0)
   shift   FF  hold  -28.0   u_apb.prdata_q[5] -> u_ctrl.cmd_read_data[5]
   capture SS  setup -229.5  scan_en -> u_bank3/u_input.entries[5][101]
   capture SS  hold  -48.1

The 88 drivers that flat timing found without parasitics are one full adder's unused carry output
in each of eleven places of each bank: they load nothing. The check now lists such drivers apart
and counts only drivers with loads.

``make shiftsim-solleret_l2`` flushed all 32 chains on the final netlists of both levels, on the
staggered phases, with both captures: 32 of 32 pass.

Whole sign-off run of the routed top
------------------------------------

``signoff run signoff/solleret_l2.toml -j 8`` ran on the build of flow commit 7d557a2, with the
sign-off configuration and pending list of the commit that follows it (the pending list was then
brought up to date with this run's results). Items in the order they ended:

.. code-block:: text

   PASS  lock, size, structure, bench, design, equiv, coverage, rtl, gatesim, grid, placement,
         mutants, macros, crossings, power (4 of 5 items; the fifth was a stale pending row),
         parasitics, electrical, corners (each likewise)
   N/A   antenna      the kit has no antenna rules
   OPEN  lvs          6 of 7: 33 shorts
   OPEN  drc          3 of 6: 6,308 M4.W.3, 21 V1.S.3, 1 V6.S.1-2-3 in 512 of 2,556 windows
   OPEN  slack        41 of 54:
         output_setup/func/SS  -288.6 ps  u_xbar_req.haul_payload[574] -> scan_out[16]
         setup/func/SS         -283.1 ps  cu7_req_valid -> u_port7.u_ingress.gen_entry[0] gate ENA,
                                          1,427 of 28,190 endpoints
         setup/func/TT          -37.3 ps  the same path
         hold/func/FF            -0.1 ps  u_xbar_req.xbar_payload[677] -> a response queue SI
         output_setup/shift/SS -113.7 ps  rst_n -> cu0_req_ready
         hold/shift/SS         -143.6 ps  scan_in[9] -> u_bank2/scan_in[1], 60 endpoints
         hold/capture/SS        -47.0 ps  u_ctrl.cmd_read_data[13] -> u_apb.prdata_q[13] SI

``signoff run signoff/solleret_l2_shift.toml --only power,ir`` passed both on the shift workload
(after the bank's own shift run had written its report): 14.45 mW, static drop 0.67% (4.72 mV) for
the top alone.
