Top and bank on flows 1136bc6 to f482228: the sign-off findings of d82753d, cause by cause
==========================================================================================

This record holds the runs that answered the whole sign-off run of flow d82753d (DRC markers in
the banks' grid and at the top's V1 cuts, shift hold of the scan inputs into the partitions,
capture hold, a slow test_mode net, two ports without a buffer, setup 8.4 ps short). RTL is that of
e56f4f0 in every run. Every run went through ``make l2_bank`` or ``make solleret_l2`` at THREADS=8;
a run marked "working tree" ran on the named commit with the changes of the next commit in place.
Slack is the flow's own, at SS for setup and FF for hold, on extracted wires from the route on.

Causes found
------------

* M4.W.3 (6,148 markers at the top, inside every bank): the macros' M4 supply pins are 0.096 um
  tall, and the grid builder widened each M5-to-M4 via's M4 enclosure to the pin's height, four
  times the minimum width. ``-max_rows 1``, ``-min_width_layers M4`` and ``-fixed_vias VIA45``
  each left the 0.096 um landing (the last as a 1x3 array of VIA45 with the same enclosure). The
  grid step now cuts every generated via's even-multiple M4 landing to the cut's height.
* V1.S.3 (19 markers at the top): the V1 arrays under the M7 straps ended their M2 landings 2 nm
  past the last cut; the rule binds cuts that both lack a 5 nm end-cap. M2 rails over the M1 rails,
  as in the bank, cured the cut ends but cost M2 tracks: the routed top kept 390 router violations,
  on M4 in the spine beside the straps' via stacks. The top's V1 arrays now end 5 nm past the cut.
* Shift hold of the scan inputs of phases 1 to 3 (-108 ps): the top has no register on those
  phases, so the budget counted from the phase's ideal edge. It counts from the clock pin of the
  group's first partition now; the flow then padded those paths by about 119 ps.
* Func setup of the scan inputs (-53 ps at the tree stage of 7ac4c8e, before any padding): the
  partitions' views time their SI arcs in function, where scan_en at 0 leaves them unselected. The
  functional constraints now set no setup from scan_in; hold stays.
* test_mode net (0.93 ns slew in sign-off): the functional constraints hold test_mode at 0, and the
  timer gives a constant net no transition at its driver, so repair passed it by. Repair at the
  tree stage and in the ECO now runs with test_mode free.
* Ports without a buffer: buffer_ports passes by constant ports (scan_phase), and the tree stage's
  repair took out mem2_req_ready's buffer. An own step buffers each such port after repair.
* u_testclk.u_gate0's enable: the tree builder balanced the phase counter and the scan_phase
  register with the registers behind the phase gates, 760 to 831 ps deep, while it reached
  u_gate0 at 46 ps. The enable kept about 80 ps for clock-to-output, logic and wire, and met by
  4.6 ps on d82753d only by placement; the placement of 7ac4c8e missed by 148.7 ps. The three
  registers now take the clock net of the latest phase gate (u_gate3, 517.7 ps at SS).
* Capture and shift hold from the APB domain into the core domain (-10.8 ps at FF in sign-off,
  +1.1 ps in the flow): sign-off's extraction read the capture branch 15.6 ps later and the launch
  branch 3.7 ps later. The test-mode ECO prices the clock's late edge at 1.09 in place of 1.05,
  which reads that path at -13.8 ps in the flow.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 12 20

   * - Run
     - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Router violations, cells changed
   * - 87fabe9: set_opt_config -keep_port_buffers 1 (input buffers at their pins)
     - tree
     - -373.4 / -9,415
     - 5.9
     - stopped before the route
   * - 7ac4c8e: own port buffers, repair with test_mode free on every net, test-mode aim 12 ps
     - route
     - -20.6 / -113
     - -9.4
     - 0
   * - the same
     - test-mode ECO
     - 
     - 9.6 (shift)
     - 0; 1,389 ends padded, 1,279 hold buffers
   * - the same
     - ECO, final
     - -260.4 / -7,566 (-148.7 at u_gate0 before it)
     - 9.6
     - 2,939; 1,607 buffers from repair on every net
   * - working tree: clock late derate 1.09, repair on violating nets only, M2 rails
     - test-mode ECO
     - 
     - -3.3 (shift)
     - 0; 459 ends, 256 hold buffers
   * - the same
     - ECO, final
     - -149.0 (u_gate0)
     - 5.2
     - 398
   * - working tree: and the test clock's registers moved, no setup from scan_in
     - route
     - +25.9
     - -11.9
     - 390 (M2 rails)
   * - the same
     - ECO, final
     - +22.5
     - 4.1
     - 883
   * - 1136bc6: V1 end-caps in place of the M2 rails
     - tree
     - -0.4 / -0.4
     - 5.5
     - 
   * - the same
     - global route
     - -62.7 / -246
     - -24.1
     - overflow 8,912 then 8,156 tracks
   * - the same
     - route
     - +23.2
     - -10.8
     - 0
   * - the same
     - test-mode ECO
     - 
     - 0.1 (shift, derated clock)
     - 0; 377 ends, 297 hold buffers, 108 resized
   * - the same
     - ECO, final
     - +10.0 (-76.9 before it)
     - 4.5
     - 0; 20 resized, 20 buffers in 18 nets for slew

The test-mode ECO's hold buffers on the compute and link inputs cost function setup: before the
functional ECO the worst end was -76.9 ps, and after it mem0_req_ready into a request-queue clock
gate of u_link0 holds +10.0 ps through two hold buffers (143 ps). Flat timing of 1136bc6
(``make flat-timing``) read that path at -6.2 ps at SS, and the scan_phase output at -9.3 ps of
hold in capture at FF, since the scan_phase register had moved with the phase counter. The routed
top of 1136bc6 also kept the test_mode net on one inverter: the tree stage's repair had met its
limit on placement estimates, and the routed net read 1.18 ns at SS with test_mode free.

Flow bbdb198 took only the APB and scan inputs into the test-mode ECO, left the scan_phase
register with the registers, and repaired slew and load on the global routes on the violating
nets alone (38 nets, among them the test_mode net). Two runs of it, side by side:

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 12 20

   * - Run
     - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Router violations, cells changed
   * - bbdb198 with slew and load repair in the ECO
     - ECO, final
     - +9.9
     - 0.9
     - 410, in the spine, where 41 buffers of the ECO's repair stood
   * - bbdb198 without it
     - ECO, final
     - +22.0
     - 0.6
     - 0; 22 nets over the slew limit of 320 ps, by up to 68 ps (flow's timing, test_mode free)
   * - global route's repair 15% under the limit, stronger drivers in the ECO after hold repair
     - ECO, final
     - +25.1
     - -0.7
     - 1 short in the spine, through seven rounds
   * - f482228: stronger drivers ahead of hold repair, the short's nets routed afresh
     - global route
     - -103.0 / -916
     - -33.3
     - overflow 7,525 then 7,647 tracks; 117 nets repaired for slew and load
   * - the same
     - route
     - +29.4
     - -20.7
     - 0
   * - the same
     - test-mode ECO
     - 
     - 0.1 (shift, derated clock)
     - 0; 209 ends, 228 hold buffers
   * - the same
     - ECO, final
     - +25.1
     - 0.2
     - 0; 53 cells; 6 drivers made stronger; three partition outputs stay over the slew limit
       (u_bank1, u_bank2, u_bank5 on mem_req_data, up to 336 ps)

The final layout of f482228: 79,053 logic cells, 12,012.4 um2, hold buffers 4.84% of cell area,
SLVT 5.62% of cells (flow's figures), latency 717.0 ps at SS with 85.2 ps of skew among the core
clock's registers.

Bank
----

The bank's grid change (M4 landings) moved its placement and route. Flow 7ac4c8e left it at setup
+14.6 ps and hold +10.0 ps in the flow, 0 router violations; its final DEF (b5e39bd65a48993a)
rebuilds unchanged from 1136bc6. Its whole sign-off run on that layout is OPEN on mutants alone:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 477 s
   PASS  drc          3 of 3 items passed, 880 s
           note: the deck ran on 45 of the die's 225 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 917 s
   OPEN  mutants      1 of 2 items passed, 972 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)
   figures: ... power_mw=69.557 period_ns=0.943 setup_slack_ns=0.022654 hold_slack_ns=0.010777
   SIGNOFF OPEN l2_bank (not signed off): 26 passed; open: mutants

Its shift run (``--only power,ir``): 9.57 mW. Functional IR drop 1.39%.

Sign-off of the top
-------------------

The whole run on the layout of f482228 (``signoff run signoff/solleret_l2.toml -j 12``, started
06:19), as far as it had reported when this record was written; it was still in its timing audits.
Verdict lines and the first words of each failure:

.. code-block:: text

   PASS  lock, size, structure, design, bench, equiv, coverage, rtl, gatesim, mutants, crossings
   OPEN  drc          3 of 4 items passed, 2858 s
           fail rule/V1.S.3: 26 of 'Min. corner-to-corner spacing between two V1 instances—both
           without a 5 nm M2 end-cap : 30nm' at (122.24, 36.43), (14.24, 164.45), (25.04, 80.17) ...
           note: the deck ran on 512 of the die's 2556 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 3816 s
   PASS  power        4 of 4 items passed, 4069 s
   OPEN  electrical   16 of 19 items passed, 4761 s
           fail slew/func/SS: 5 pins over; worst load_slew27740/A 0.3484 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 4763 s
   OPEN  slack        47 of 54 items passed, 4766 s
           fail hold/func/FF: -0.004509 ns, u_bank6/mem_req_addr[14] to
           u_link6.req_haul_payload[91]$_DFF_P_/D; 9 of 35564 endpoints miss
           fail hold/shift/SS: -0.026814 ns, scan_in[9] to u_bank2/scan_in[1]; 2 of 35626 endpoints miss
           fail hold/capture/TT: -0.01555 ns, apb_pwdata[3] to u_apb.cmd_inject_banks_q[3]$_DFFE_PP_/D
   PASS  corners      14 of 14 items passed, 4766 s

Setup at SS in function is +12.6 ps, at its worst from mem4_req_ready into a request-queue clock
gate of u_link4; every mode and corner meets setup. The V1.S.3 markers stand at the right-hand
ends of the grid's V1 arrays under the M7 straps (one at x 25.035 um beside the array centred on
24.900 um at y 80.190 um): the deck counts a cut edge as capped only where M2 reaches more than 5 nm past it, since it
opens the M2 rim by 2.5 nm a side, and the flow's end-caps are exactly 5 nm.

The shift and capture hold misses came from a fault in the test-mode ECO: ``lsearch -glob`` took
each port's name as the pattern, so none of the patterns ``apb_*`` and ``scan_in*`` matched and the
ECO repaired hold from no input (the flow read scan_in[9] into u_bank2 at -92.9 ps). Flow e865d59
matches the patterns properly; its test-mode ECO repaired hold from 80 inputs and took 272 cells
(-219.2 ps before, derated clock). Its layout otherwise equals that of f482228: the functional ECO
gave the same figures (setup +25.1 ps, hold +0.6 ps at FF in the flow, 0 router violations).
A run of slack and electrical alone on it (``--only slack,electrical --out build/signoff/top_fix``):

.. code-block:: text

   OPEN  electrical   16 of 19 items passed, 2756 s
           fail slew/func/SS: 5 pins over; worst load_slew27740/A 0.3483 ns (at most 0.32)
   OPEN  slack        53 of 54 items passed, 2757 s
           fail hold/func/FF: -0.004042 ns, u_bank6/mem_req_addr[14] to
           u_link6.req_haul_payload[91]$_DFF_P_/D; 8 of 35564 endpoints miss, by 0.01277 ns in all
   figures: period_ns=0.943 setup_slack_ns=0.014578 hold_slack_ns=-0.004042

On the build of e865d59, ``make checks`` passes every layout check (SLVT 5.61%, hold buffers
5.00%), ``make shiftsim-solleret_l2`` flushes 32 of 32 chains, and ``make flat-timing`` reads
setup +7.1 ps at SS in function and hold +4.4 ps at FF in capture, +5.1 ps in shift, and -0.0 ps
at FF in function (u_bank6 into u_link6).

The top's shift run on the layout of f482228 (``signoff run signoff/solleret_l2_shift.toml --only
power,ir --out build/signoff/top_shift``): power 16.0 mW, IR drop 0.89%, both items pass.
