=============================
Solleret-L2 integration notes
=============================

Solleret-L2 is the shared L2 cache and crossbar of one compute cluster. It abuts the cluster's
network interface, which carries the eight compute ports and the eight memory links, along its south
edge. Its APB, clock, reset, test and scan pins leave the north edge. The top, ``solleret_l2``,
holds eight copies of one hardened partition, ``l2_bank``, as ``u_bank0`` to ``u_bank7``. These
notes say what the block needs from the chip around it. 'Solleret-L2 interface' specifies every pin,
and 'Solleret-L2 specification' gives the design.


Memory link partners
====================

Each memory link b serves bank b. The partner behind it must meet two requirements, which the block
relies on for correct data.

1. **In-order service.** The partner performs a link's requests in the order it accepts them. A read
   then returns every byte of the writes accepted before it on that link. The block sends a dirty
   line's write-back before any later read of the same line, and without this order a read could
   return the stale line (DR-05).
2. **Reset with the block.** The partner is reset with ``rst_n``. Its outstanding reads are dropped
   with the block's, so no fill from before a core reset arrives after it.

The partner answers each read with 8 beats in word order, carrying the read's tag, with
``rsp_last`` on the eighth, and never interleaves the beats of two fills. Fills of different reads
may return in any order. Writes get no response. The block has at most 16 reads outstanding on a
link, one for each miss-table entry, each with its own tag, and the partner must accept them all without answering them in order.
The block writes only bytes that a compute unit wrote, one word a beat, with the dirty bytes masked.


Compute units
=============

A compute unit holds ``req_valid`` and the request steady until ``req_ready`` takes it, and it must
take every answer in time, since a port whose answers are not taken stops taking requests. While
a port's answer waits at the head of a bank's response queue, that bank's answers to every other
port wait too, so an untaken answer stalls every unit that uses that bank. Answers
come back out of order, so a unit that needs to tell them apart keeps its ``req_id`` values unique
among its outstanding requests. A RELEASE answers once every bank has performed all of that unit's
earlier writes and atomics, which is the kernel-end release that the L1s rely on.


Pin order
=========

The south edge carries, from west to east, ``cu0`` to ``cu7`` and then ``mem0`` to ``mem7``. Each
port is bit-contiguous and keeps the order of its port list, request side then response side, each
bus LSB first. That is 3,088 pins at about 0.20 um each. The north edge carries the clocks, the
resets, the APB, and the test and scan pins, 153 in all.

The pin order is the generated list ``spec/pin_order.txt``, one pin a line, with a section for
each edge. ``spec/gen_pin_order.tcl`` writes it from the top's port list, and the floorplan reads it.
The network interface must present its pins in the same order.


Clocks, resets and modes
========================

.. list-table:: Clocks to supply
   :header-rows: 1
   :widths: 14 14 72

   * - Pin
     - Period
     - Notes
   * - ``clk``
     - 943 ps
     - Core clock, 1.06 GHz at SS.
   * - ``pclk``
     - 10 ns
     - APB clock, asynchronous to ``clk``.
   * - ``tclk``
     - 2.5 ns
     - Test clock, asynchronous to both. Needed only in test.

Each clock is timed with 28 ps of setup and 8 ps of hold uncertainty. The compute ports and memory
links are budgeted at 380 ps of input and output delay, the APB at 5 ns, and the scan ports at
1.1 ns. Every pin is modelled as driven by a ``BUFx2_ASAP7_75t_L`` and loaded with 3 fF.

Both resets are asynchronous and active low, and each is synchronized inside. Every flop resets
synchronously, so each clock must run while its reset is low. Hold ``rst_n`` low for at least 8
``clk`` cycles and ``apb_rst_n`` for at least 4 ``pclk`` cycles. After ``rst_n`` rises the banks
clear their tags, and the ports raise ``req_ready`` at the 73rd ``clk`` edge after ``rst_n`` rises,
or at the 74th if the first edge comes too soon after it to see it. Either domain may be
reset while the other runs, and 'Solleret-L2 specification' says what each reset alone does. The
pins' ready and valid outputs fall with ``rst_n`` itself, while the logic behind them sees the reset
two ``clk`` edges later. A transfer refused at the pins in those two edges may be taken inside, and
the reset discards it, so a unit must offer such a request again.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` and ``pclk``.
   * - shift
     - 1
     - 1
     - Four phases of ``tclk``, each 100 MHz.
   * - capture
     - 1
     - pulsed low
     - Every flop on ``tclk`` at 400 MHz.

``test_mode`` selects the clocks through plain mux cells, which do not switch glitch-free. Change it
only with the clocks stopped, or count the block's state as lost. Leaving test mode needs both
resets, with ``clk`` and ``pclk`` running, because shifting leaves every flop with scan data.


Scan chains and phases
======================

The block has 32 chains at the ports, all of one length. Chain i runs from ``scan_in[i]`` through
segment i mod 4 of bank i div 4, then through top piece i, to ``scan_out[i]``.

.. list-table:: Chains and their phases
   :header-rows: 1
   :widths: 16 24 24 36

   * - Chains
     - Bank
     - First flops on
     - Last flops on
   * - 0 to 7
     - ``u_bank0``, ``u_bank1``
     - ``sclk0``
     - ``sclk0``
   * - 8 to 15
     - ``u_bank2``, ``u_bank3``
     - ``sclk1``
     - ``sclk0``
   * - 16 to 23
     - ``u_bank4``, ``u_bank5``
     - ``sclk2``
     - ``sclk0``
   * - 24 to 31
     - ``u_bank6``, ``u_bank7``
     - ``sclk3``
     - ``sclk0``

A shift cycle is four ``tclk`` cycles. Phase k pulses in the k-th of them, so ``sclk0`` pulses first
and ``sclk3`` last, and every chain shifts once at 100 MHz. A chain passes only from a later phase
to an earlier one, so no bit is skipped. ``scan_phase`` is high in the ``tclk`` cycle in which
``sclk0`` pulses. Every burst starts with ``sclk0``, so ``scan_phase`` is also high in the first
``tclk`` cycle after ``scan_en`` rises. A tester changes ``scan_in`` after the phase that samples
chain i's first flop (``sclk`` (i div 8)) and samples ``scan_out`` after ``sclk0``. ``scan_phase`` reads 0 while ``test_mode`` is 0.
In functional mode ``scan_in`` reaches only SI pins that ``scan_en`` at 0 leaves unselected: the
block's constraints time its hold there and no setup, and its value does not matter.

To capture, the tester holds ``scan_en`` low for as many ``tclk`` cycles as it wants capture pulses.
Every flop then clocks on each ``tclk`` edge. The macros are idle while ``scan_en`` is high, so
capture cannot observe logic behind the macro outputs.

The chain description, with each chain's flops and their phases, is handed over with the netlists.


Clock and test instances
========================

The constraints of a chip-level timing run need these instances of the top. Each clock mux is one
``AO22x2_ASAP7_75t_R`` cell named ``u_mux``, with its output on pin ``Y``.

.. list-table:: Clock and reset instances
   :header-rows: 1
   :widths: 40 60

   * - Instance
     - Function
   * - ``u_testclk/u_gate0`` to ``u_gate3``
     - Phase gates, ICG cells with SE tied low, giving ``sclk0`` to ``sclk3``.
   * - ``u_testclk/u_core_clk_mux``
     - ``clk`` or ``sclk0`` for the top's core flops.
   * - ``u_testclk/u_apb_clk_mux``
     - ``pclk`` or ``sclk0`` for the APB flops.
   * - ``u_testclk/u_bank_clk_mux0`` to ``u_bank_clk_mux7``
     - ``clk`` or ``sclk`` (b div 2) for bank b.
   * - ``u_rst/u_core_sync``
     - ``rst_n`` into the core clock.
   * - ``u_rst/u_core_to_apb_sync``
     - The core's reset level (``u_rst/core_reset_hold_n``, held low from the synchronized
       ``rst_n`` until the APB side's copy reads low) into the APB clock, for STATUS bit 1.
   * - ``u_rst/u_apb_to_core_sync``
     - The APB side's copy of the core reset back into the core clock. It ends the held level,
       and the core takes APB commands again once it has risen.
   * - ``u_rst/u_apb_sync``
     - ``apb_rst_n`` into the APB clock.


Power
=====

The block takes its supply from 49 VDD and 49 VSS bumps on a 50 um pitch over its whole area, in a
checkerboard: the nets alternate along every row and every column, from VDD at the south-west
corner. M8 and M9 carry only power. Six M9 straps span each bump column's 25 um pads, VDD and VSS
alternating, and each bump feeds its own net's straps under its pad. The static IR budget is 2.4% per rail at each mode's peak power, which
is 3% at 1.25 times peak. The top takes 2.0% of it and each partition 0.4%. The locked partition
limit of 2.4% is this whole budget. The project's summed-IR check holds a partition's cells to it
with the top's drop at the partition added, and the top's own cells with the top's drop alone. The peak in shift comes with every clock gate open and the macros idle.


What integration supplies
=========================

* The network interface on the south edge, in the pin order above, with link partners that serve
  each link in order and are reset with ``rst_n``.
* ``clk``, ``pclk`` and ``tclk`` at the periods above, and the two resets held low with their clocks
  running.
* ``test_mode`` and ``scan_en`` at 0 in function.
* An APB master on ``pclk``.
* A tester that aligns its shift bursts to ``scan_phase`` and resets both domains after test.
* Bumps over the whole block on a 50 um pitch, VDD and VSS in a checkerboard with VDD at the
  south-west corner.
