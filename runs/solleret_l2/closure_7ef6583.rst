Top on flows 4415245 to 6faecb9: the findings of the whole runs of f482228 and e865d59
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

Whole run of 7ef6583
--------------------

``signoff run signoff/solleret_l2.toml -j 13 --record`` on the layout of 7ef6583. It was stopped
after 71 minutes, once slack had failed, for the layout of 6faecb9. Of the 21 items that it had
reported, 20 passed:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1906 s
   PASS  drc          3 of 3 items passed, 2185 s
           note: the deck ran on 512 of the die's 2556 windows; --seed draws others
   PASS  power        4 of 4 items passed, 3530 s
   PASS  parasitics   3 of 3 items passed, 4239 s
   PASS  electrical   19 of 19 items passed, 4239 s
   FAIL  slack        51 of 54 items passed, 4242 s
           fail hold/func/FF: -0.000522 ns (at least 0), u_release.rel_ack_haul[46]$_DFF_P_/QN to u_release.rel_ack[46]$_DFF_P_/D; 1 of 35564 endpoints miss, by 0.000522 ns in all
           fail hold/shift/FF: -0.000522 ns (at least 0), u_release.rel_ack_haul[46]$_DFF_P_/QN to u_release.rel_ack[46]$_DFF_P_/D; 1 of 35626 endpoints miss, by 0.000522 ns in all
           fail hold/capture/FF: -0.002844 ns (at least 0), cu3_req_addr[6] to u_port3.pin_addr[6]$_DFF_P_/D; 3 of 52694 endpoints miss, by 0.005602 ns in all
   PASS  corners      14 of 14 items passed, 4242 s

The other passing items: lock, size, structure, design, bench, equiv, coverage, rtl, gatesim,
crossings, grid, mutants, placement and macros. The V1.S.3 markers and the five slew pins of
f482228 are gone. The flow's worst hold end held +1.1 ps at FF, and twelve held under 4 ps. The
capture misses start at the compute ports, whose registers capture clocks through the test
clock's mux: sign-off read cu3_req_addr[6] at +1.6 ps in function and -2.8 ps in capture, and the
flow, which times function alone in its last ECO, read cu0_req_data[22] at +2.4 ps. In the flow
12 ends held under 4 ps, and 34 port paths under 8 ps.

6faecb9: the ECO repairs hold to 4 ps, and the paths from the cu and mem ports to 8 ps (the
partition paths keep 8 ps in all). The 4 ps was set for u_release.rel_ack[46], taken then for the
flow's worst end; it was not (below). Stages through the tree ran at THREADS=8 and the rest at
THREADS=4, as for 7ef6583; everything up to the ECO rebuilt as before.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 12 20

   * - Run
     - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Router violations, cells changed
   * - 6faecb9
     - ECO, final
     - +18.1
     - +4.3
     - 0; 88 cells, 187 nets; 60 hold buffers; no pin over a limit

The final layout of 7ef6583: 79,364 logic cells, 12,056.6 um2, hold buffers 4.93% of cell area,
SLVT 6.40% of cells (flow's figures), latency 641.0 ps at SS with 62.7 ps of skew among the core
clock's registers, setup +18.1 ps at SS, hold +10.9 ps at SS and +1.1 ps at FF.

Flat timing, own checks and chain flush on 7ef6583
--------------------------------------------------

``make flat-timing THREADS=2 FLAT_SESSIONS=1`` on the build of 7ef6583: the top's netlist and SPEF
with each bank's netlist and SPEF linked in. Every mode and corner meets.

.. code-block:: text

   func    SS  setup  +14.9 ps  u_bank3/u_pipe.result_new_word[49]/QN -> u_bank3/u_pipe.result_error/D
   func    SS  hold   +14.2 ps  u_link0.fill_pin_beat[10]/QN -> u_link0.u_req_queue.entry[158]/SI
   func    FF  setup +262.3 ps  mem2_req_ready -> u_link2.u_req_queue.gen_entry[1].u_gate.u_icg/ENA
   func    FF  hold    +1.2 ps  u_xbar_req.haul_payload[301]/QN -> u_xbar_req.haul_payload[302]/SI
   shift   SS  setup +142.0 ps  rst_n -> cu0_rsp_valid
   shift   SS  hold   +15.2 ps  u_xbar_req.haul_payload[301]/QN -> u_xbar_req.haul_payload[302]/SI
   shift   FF  setup +288.6 ps  rst_n -> cu0_rsp_valid
   shift   FF  hold    +1.2 ps  u_xbar_req.haul_payload[301]/QN -> u_xbar_req.haul_payload[302]/SI
   capture SS  setup +132.6 ps  scan_en -> u_bank6/u_input.entries[3][85]/SE
   capture SS  hold   +14.2 ps  u_link0.fill_pin_beat[10]/QN -> u_link0.u_req_queue.entry[158]/SI
   capture FF  setup +288.6 ps  rst_n -> cu0_rsp_valid
   capture FF  hold    +1.2 ps  u_xbar_req.haul_payload[301]/QN -> u_xbar_req.haul_payload[302]/SI

``make checks`` on the same build: every layout check of both levels passes (top: SLVT 6.40% of
cells, hold buffers 5.13% of cell area, channels 11.994 um at most, die 2.0000:1, south pins in
order, 32 chains within 0.11%, no phase fault, no chain-order fault). The summed IR check could
not run then: the top's reports were not yet written.

``make shiftsim-solleret_l2 THREADS=2``: the top's final netlist with the eight banks' final
netlists flushes all 32 chains on the staggered phases with two captures (the longest chain 1,763
flops, 0 of 5,482 outputs wrong) and steps scan_phase with 0 of 43,595 samples wrong.

Shift power and IR (``signoff run signoff/solleret_l2_shift.toml --only power,ir``): 16.11 mW at
TT, 0.64% on VDD (4.48 mV at load_slew32435, 289.1 um, 191.2 um), 0.62% on VSS. With the bank's
0.16% the shift drop sums to 0.80%.

Flat timing, own checks and chain flush on 6faecb9
--------------------------------------------------

The same three commands on the build of 6faecb9. Flat timing meets in every mode and corner:

.. code-block:: text

   func    SS  setup  +14.9 ps  u_bank3/u_pipe.result_new_word[49]/QN -> u_bank3/u_pipe.result_error/D
   func    SS  hold   +14.2 ps  u_link0.fill_pin_beat[10]/QN -> u_link0.u_req_queue.entry[158]/SI
   func    FF  setup +261.9 ps  mem2_req_ready -> u_link2.u_req_queue.gen_entry[1].u_gate.u_icg/ENA
   func    FF  hold    +4.5 ps  u_port1.pin_id[1]/QN -> u_port1.pin_data[63]/SI
   shift   SS  setup +142.0 ps  rst_n -> cu0_rsp_valid
   shift   SS  hold   +20.3 ps  u_ctrl.cmd_read_data[7]/QN -> u_ctrl.cmd_read_data[9]/SI
   shift   FF  setup +288.6 ps  rst_n -> cu0_rsp_valid
   shift   FF  hold    +4.5 ps  u_port1.pin_id[1]/QN -> u_port1.pin_data[63]/SI
   capture SS  setup +130.7 ps  scan_en -> u_bank6/u_input.entries[3][85]/SE
   capture SS  hold   +14.2 ps  u_link0.fill_pin_beat[10]/QN -> u_link0.u_req_queue.entry[158]/SI
   capture FF  setup +288.6 ps  rst_n -> cu0_rsp_valid
   capture FF  hold    +4.5 ps  u_port1.pin_id[1]/QN -> u_port1.pin_data[63]/SI

``make checks``: every layout check of both levels passes (top: SLVT 6.39% of cells, hold buffers
5.15% of cell area, channels 11.994 um at most, die 2.0000:1, south pins in order, 32 chains
within 0.11%, no phase or chain-order fault). ``make shiftsim-solleret_l2``: 32 of 32 chains
flush, with both captures, and scan_phase steps with 0 of 43,595 samples wrong.

Shift power and IR on 6faecb9 (``signoff run signoff/solleret_l2_shift.toml -j 2 --only power,ir``):
16.11 mW at TT, 0.64% on VDD (4.49 mV at load_slew32435, 289.1 um, 191.2 um), 0.62% on VSS. With
the bank's 0.16% the shift drop sums to 0.80%.

Whole run of 6faecb9
--------------------

``signoff run signoff/solleret_l2.toml -j 14 --record`` on the layout of 6faecb9 (final DEF
62ae7c848b2560af). Reported when this record was written, 74 minutes in:

.. code-block:: text

   PASS  power        4 of 4 items passed, 3098 s
   PASS  lvs          7 of 7 items passed, 3318 s
   PASS  drc          3 of 3 items passed, 4087 s
   PASS  parasitics   3 of 3 items passed, 4437 s
   PASS  electrical   19 of 19 items passed, 4437 s
   FAIL  slack        51 of 54 items passed, 4440 s
           fail hold/func/FF: -0.000493 ns (at least 0), u_release.rel_ack_haul[46]$_DFF_P_/QN to u_release.rel_ack[46]$_DFF_P_/D; 1 of 35564 endpoints miss, by 0.000493 ns in all
           fail hold/shift/FF: -0.000493 ns (at least 0), u_release.rel_ack_haul[46]$_DFF_P_/QN to u_release.rel_ack[46]$_DFF_P_/D; 1 of 35626 endpoints miss, by 0.000493 ns in all
           fail hold/capture/FF: -0.000493 ns (at least 0), u_release.rel_ack_haul[46]$_DFF_P_/QN to u_release.rel_ack[46]$_DFF_P_/D; 1 of 52694 endpoints miss, by 0.000493 ns in all
   PASS  corners      14 of 14 items passed, 4440 s

The other items passed before these: lock, size, structure, design, bench, equiv, rtl, coverage,
placement, gatesim, grid, mutants and crossings. macros, clocks, sdc, constrained, exceptions,
routing, ir, levels and record had not reported. The capture misses at the compute ports are gone.
Worst setup, from the run's timing reports: +16.3 ps at SS in function, u_xbar_req.haul_payload[289]
into u_bank2; worst hold at SS +10.9 ps.

The failing end: the flow reads u_release.rel_ack_haul[46] into u_release.rel_ack[46] at +16.3 ps at
FF, sign-off at -0.5 ps. The launch clocks agree (371.4 and 370.8 ps). Sign-off's capture clock
arrives 9.5 ps later (450.7 against 441.2 ps), and its data 7.8 ps sooner (442.3 against
450.1 ps). The cause of the difference was not found. 35cfb40 gives that end a hold margin of 16 ps
more in the ECO: one hold buffer more, 89 ECO cells, no router violation, setup +18.1 ps and hold
+4.3 ps at FF in the flow (final DEF e688c9a7dcbc886f). A run of slack and electrical alone on its
layout (``signoff run signoff/solleret_l2.toml --only slack,electrical -j 4``, 50 minutes beside
the whole run of 6faecb9) passes both:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 2978 s
   PASS  slack        54 of 54 items passed, 2980 s
   figures: period_ns=0.943 setup_slack_ns=0.016192 hold_slack_ns=0.002075
