Top on RTL e56f4f0: from -337 ps to a routed top that meets the flow's timing
===============================================================================

This record holds the top's runs on the RTL of e56f4f0 (pin register, two-entry egress, a reset
chain per unit, a long-haul ``rel_ack`` register; reason in ``timing_7d557a2.rst``) and the flow
changes that followed. The bank's final DEF is that of 6b42b92 in every run (hash 826e1b142015e7a5,
rebuilt unchanged at each flow commit). Runs marked scratch read a checkpoint of the named flow
commit with one change and are not committed; the others ran through ``make solleret_l2`` at
THREADS=8. Slack is the flow's own, at SS for setup and FF for hold, on placement estimates at the
tree stage, global routes at that stage, and extracted wires from the route on.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 12 12 16

   * - Run
     - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Overflow (tracks)
     - Hold buffers (% of cell area)
   * - Flow 4b1ed70 on the new RTL, chain ends moved
     - tree
     - -351.3 / -639,897
     - 5.3
     -
     - 
   * - the same
     - global route
     - -609.8 / -600,979
     - -17.6
     - 9,374 then 23,420
     -
   * - scan_en with capture's time
     - tree
     - -58.5 / -512
     - 7.0
     -
     - 4.84
   * - the same
     - global route
     - -658.5 / -209,785
     - -14.9
     - 3,675 then 21,448
     -
   * - scratch: no repair_design on global routes (V1)
     - global route
     - -167.1 / -4,429
     - -21.3
     - 3,675 then 8,320
     - 9.82
   * - scratch: no repair at all on global routes (V2)
     - global route
     - -166.5 / -4,497
     - -60.1
     - 3,675 then 8,358
     - 4.84
   * - scratch: crossbars guided to the pin-edge strip alone (G1)
     - global route
     - -57.2 / -3,145
     - -0.1
     - 9,434 then 9,622
     - 11.13
   * - flow ae09406 (V1 adopted)
     - final
     - -20.4 / -40.9
     - 7.8
     - router 0
     - 9.82
   * - flow 05d6012: functional ECO, 20 ps margin
     - final
     - 4.7 / 0
     - 7.8
     - router 0
     - 9.83
   * - flow 80e12e9: hold margin 3 ps, test-mode hold ECO on every path
     - final
     - 10.6 / 0
     - 7.1
     - router 0
     - 10.14
   * - scratch: no hold repair on global routes, test ECO on every path (E2)
     - final
     - -3.3 / -3.3
     - 6.6
     - router 462
     - 5.70
   * - scratch: as E2, scan inputs into the partitions left out (E3)
     - final
     - 3.9 / 0
     - 3.8
     - router 139
     - 5.67
   * - scratch: as E2, all inputs left out (E4)
     - final
     - -41.3 / -41.3
     - 6.4
     - router 433
     - 5.81
   * - scratch: as E4, hold on missed ends only, setup by sizing (E5)
     - final
     - 4.6 / 0
     - 0.2
     - router 0
     - 4.53
   * - flow d82753d (E5 adopted)
     - final
     - 4.6 / 0
     - 0.2
     - router 0
     - 4.53

Causes and fixes
----------------

* The first run on the new RTL missed by 351 ps at the tree stage, but on ``scan_en`` alone. The
  flow timed it against one core period from the registers' mean arrival, while capture leaves
  it 1,400 ps of the test clock's 2,500. Repair spent itself on its tree. The flow now bounds
  ``scan_en``'s paths at the time that capture leaves (``scan_enable_capture_time``); the bank
  keeps its stricter budget. A negative input delay was tried first: it moved the early arrival
  too, and hold at the tree stage fell to -274 ps on ``scan_en``.
* Global routing then overflowed by 21,448 tracks against 3,675 on its first pass, because
  ``repair_design`` on the global routes found 2,789 long wires and put 21,106 buffers into
  20,391 nets. Without it (V1) the second pass left 8,320 tracks and setup -167 ps.
* The crossbars guided to the pin-edge strip alone (G1) cut the long haul and gave -57 ps at
  global route, but raised the overflow and took hold buffers to 11.13%. It was not adopted.
* Routed with V1 (flow ae09406), the top met the flow's timing but for three ends (-20.4 ps):
  one bank response into its queue, one long-haul valid into bank 3, and one input.
* Flat timing of that layout (``make flat-timing``) found hold misses in shift and capture of up
  to 83.7 ps from ``u_ctrl`` into ``u_apb``. Those paths cross between the core and APB clocks in
  function, where they have no hold check, and run on one test clock in the test modes.
* The ECO stages close the rest on the extracted wires: ``eco_test`` repairs hold under the shift
  constraints, ``eco`` then repairs hold where it misses and setup by sizing and threshold swaps,
  each followed by the router on the nets that changed. Hold repair with a margin padded every
  end within the margin (605 buffers for six failing ends); setup repair with buffering put 1,239
  buffers on 16 ends and left the router with 433 violations. Hold repair on global routes took
  the hold buffers from 4.50% to 9.65% of cell area; the ECO stages need 0.03%.
* Hold in shift from the top's inputs is left out of ``eco_test``. Padding it cost the same paths
  up to 166 ps of setup in function (E2, E3): the scan inputs of phases 1 to 3 into the
  partitions' segments, timed from a reference about 120 ps ahead of the partitions' clock pins,
  and the compute inputs into the ports' ready and credit registers.

The final layout of d82753d: 78,910 logic cells, 11,969.9 um2, hold buffers 4.53%, SLVT 4.94%,
clock latency 662.9 ps at SS with 53.1 ps of skew. The test-mode ECO inserted 52 hold buffers
(shift hold -71.8 ps before, +0.6 ps at FF after); the functional ECO changed 21 cells (setup
-16.8 to +4.6 ps, hold -12.9 to +0.2 ps). The picture ``final.png`` beside this record shows it.

Whole sign-off run of d82753d
-----------------------------

``signoff run signoff/solleret_l2.toml -j 13`` on the build of flow commit d82753d, with the
configuration and pending list of the commit after it. A first start died when the disk filled
during its DRC; this is the second. The items that had reported when this record was written, in
the order they ended:

.. code-block:: text

   PASS  lock, size, structure, bench, design, equiv, coverage, rtl, placement, gatesim, mutants,
         crossings, lvs (7 of 7), grid, macros, parasitics, corners, power (4 of 4, each bank
         counted with the 69.57 mW of its own run)
   N/A   antenna    the kit has no antenna rules
   OPEN  drc        6,148 M4.W.3 and 19 V1.S.3 in 512 of 2,556 windows
   FAIL  electrical 9 of 19: slew at the clock muxes' A2 pins 0.93 ns at SS (limit 0.32), on the
                    test_mode net; port_buffers: mem2_req_ready, scan_phase
   OPEN  slack      48 of 54:
         setup/func/SS     -8.4 ps  u_xbar_req.haul_residue[10] -> u_bank2/req_residue[2], 4 endpoints
         hold/shift/SS   -108.1 ps  scan_in[10] -> u_bank2/scan_in[2], 21 endpoints
         hold/shift/FF    -72.4 ps  the same kind, 36 endpoints
         hold/capture/SS   -2.8 ps  apb_pwdata[2] -> u_apb.cmd_inject_banks_q[2]
         hold/capture/FF  -10.8 ps  u_rst.u_core_to_apb_sync.first_stage -> u_link4 SI, 13 endpoints

routing, ir, clocks, sdc, constrained, exceptions, levels and record had not reported.
``signoff run signoff/solleret_l2_shift.toml --only power,ir`` passed both: 16.05 mW and 0.554%
drop (VSS; 0.530% VDD). The bank's shift run gave 9.59 mW and 0.152%.

Flat timing of the same build (``make flat-timing``): func SS setup -2.3 ps (cu2_rsp_ready into an
egress clock gate), func FF hold +0.7, shift SS setup +111.1 and hold +9.6, shift FF hold -1.3
(u_ctrl into u_apb), capture SS setup +32.6 and hold -10.3 (apb_pwdata into u_apb), capture FF hold
-5.8. The scan inputs into the partitions meet hold there. ``make shiftsim-solleret_l2`` flushed 32
of 32 chains.

Not checked: DRC outside the 512 sampled windows; the items listed above as not reported.
