================================
Solleret-L2 design review table
================================

The plan of Solleret-L2 was reviewed before any RTL was written, by working concrete cases through
it and recomputing its budgets. Findings DR-01 to DR-13 are those of 'Solleret-L2 design review'. A
second review of the plan, worked the same way, added cases SR-1 to SR-5. Moving the bank's atomic
unit into a stage of its own changed the bank pipeline, and working its cases through the same way
added AR-1 to AR-3. The plan carries every fix below, and 'Solleret-L2 specification' describes each
one where its unit is described.

Each row names the bench run or flow run that will show the fix holds. A state of "planned" means
that the run exists or is scheduled but has not yet been seen to pass on the design. A row changes to
"passed" only with the run that passed.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 7 27 8 28 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-01
     - A port writes bytes 0 to 3 of an absent line, reads the whole word, then writes bytes 4 to 7
       a cycle later. The read learns it misses only after the dirty-mask read, reaches the miss
       table after the second write has hit, and returns that younger data. The same window lets
       one line take two ways.
     - serious
     - A hit is decided against the tags and against every older request still in the bank
       pipeline. A request to a line that an older one sends to the miss table follows it there.
     - Bench run ``lines``: same-line read then write, and miss then miss, from one port, with the
       model checking data and a single fill read.
     - passed: bench run ``lines`` on commit c01312d
   * - DR-02
     - XCHG sets a lock word, a WRITE frees it, and XCHG from another port tries again. Forwarding
       from the last atomic skips the WRITE, returns 1 for ever, and the lock never frees.
     - serious
     - An atomic takes the forwarded word only from an atomic to the same word that hit, one slot
       ahead or two slots ahead with an empty slot between. Anything in between means a read, or
       the bypass from the last store, whose write lands a cycle after the follower's read. Neither
       takes a writer further back.
     - Bench run ``atomics``: a lock passed among all ports with XCHG and WRITE, and a counter reset
       by a store between ADDs.
     - passed: bench run ``atomics`` on commit c01312d
   * - DR-03
     - Eight ports read every word of four lines that all map to one bank and fill its miss table.
       The fifth miss holds its stage, the replays that would free entries cannot pass, and the
       bank hangs. Five misses to one set find four pending ways and no victim.
     - serious
     - No request waits inside the pipeline. A new request enters only when a miss-table entry is
       certain, a miss with no free way parks without a memory read and retries, pending clears
       after the last replay, and fills and replays go first.
     - Bench run ``miss_table``: a full miss table, and one set thrashed by more lines than ways,
       under a watchdog.
     - passed: bench run ``miss_table`` on commit c01312d
   * - DR-04
     - A level ``rel_ack`` answers a second RELEASE at once while a write waits for a fill. A pulse
       on a shared flag loses one of two back-to-back RELEASEs, and the second never answers.
     - serious
     - One ``rel_ack`` pulse per marker, a 2-bit count per port and bank, answers in order, and at
       most three RELEASEs outstanding a port.
     - Bench run ``release``: a RELEASE behind a write that waits for a fill, three back-to-back
       RELEASEs with a fourth waiting, and for every port and bank a RELEASE behind a WRITE that
       waits in that bank's miss table.
     - passed: bench run ``release`` on commit c01312d
   * - DR-05
     - A dirty line is evicted, then another port misses on it. Writes get no response, so a memory
       side that serves reads first returns stale data after a completed RELEASE.
     - serious
     - The bank sends a write-back before any later read of the line, and the link partner performs
       a link's requests in the order it accepts them, which the integration notes require.
     - Bench run ``lines``: evict then refetch behind a stalled link, and a write-back held in a
       stalled link while a WRITE allocates the line again and another port reads a byte that only
       the write-back holds, with the link model checking per-link order.
     - passed: bench run ``lines`` on commit c01312d
   * - DR-06
     - The tag macros power up random. About one set in sixteen reads four pending ways and hangs
       its first miss, and valid ways with random tags write random bytes to memory when evicted.
     - serious
     - After every core reset each bank writes zero to its 64 tag sets and gives no request credit
       until done.
     - Gate simulation from random and all-ones starts in sign-off, and bench run ``resets``, which
       checks that no link write leaves before the first store.
     - passed: bench run ``resets`` passes on commit c01312d. Sign-off's gate simulation of the
       bank's synthesized netlist passes every bench run, ``resets`` among them, from three random
       starts and from all ones (whole run of flow 4415245, ``runs/l2_bank/signoff_4415245.rst``).
   * - DR-07
     - Injection on an ADD gives a wrong sum. The write is suppressed, but an OR to the same word a
       cycle later takes the wrong sum, writes it and answers without error.
     - serious
     - A registered mismatch flag makes the forwarding mux pass the old word, and suppresses the
       registered data and dirty write of the failed atomic. A slot that reads behind it keeps the
       old values that it read from the macros.
     - Bench run ``inject``: injection, then back-to-back atomics to the same word. Memory keeps the
       old value, only the injected atomic answers ``rsp_err``, and the counter reads 1.
     - passed: bench run ``inject`` on commit c01312d
   * - DR-08
     - With toggle crossings, a core reset after an odd number of flushes starts a false flush, an
       APB reset during a flush leaves STATUS.busy stuck, and a counter read during a core reset
       never completes.
     - serious
     - Four-phase level handshakes, STATUS.busy as a synchronized level, and ``rst_n`` synchronized
       into the APB clock so that commands answer ``pslverr`` while the core is in reset.
     - Bench run ``resets``: each domain reset alone mid-traffic and mid-command, a command during a
       core reset, and an access in the first cycle after each reset.
     - passed: bench run ``resets`` on commit c01312d
   * - DR-09
     - A link holds ``req_ready`` low. Bank 7 finishes its walk while its last beats sit in the link
       stage, flush reports done, and the host reads old data.
     - serious
     - A bank is done only when every link credit is back, and the link stage returns a credit only
       when a beat has left at the pins.
     - Bench run ``release``: a flush with link 7 stalled. STATUS.busy must stay 1 until the last
       beat has left the pins, and memory must then hold every written byte.
     - passed: bench run ``release`` on commit c01312d
   * - DR-10
     - With SE tied to ``scan_en`` the four phase gates open every cycle and every flop shifts at
       400 MHz. With the phase counter on ``sclk0`` the counter stops after one pulse.
     - serious
     - The test clock unit is exempt from the blanket test rules. Its counter runs on raw ``tclk``,
       is in no chain and is held at 0 out of test. Gate k opens when the count is k or ``scan_en``
       is 0, and its SE is tied low.
     - Bench run ``shift``: each phase pulses once in four ``tclk`` cycles, in order. A chain flush on
       the final netlist in the project's shift simulation.
     - passed: bench run ``shift`` passes on commit c01312d. The shift simulation flushes all
       four chains of the routed bank's netlist on the staggered phases (``make shiftsim-l2_bank``,
       flow 6b42b92), and all 32 chains of the routed top with its eight banks, with captures
       (``make shiftsim-solleret_l2``, flow 1136bc6).
   * - DR-11
     - Two-entry queues at every hop give about 11,300 flops and 20,800 cells in the top before
       layout, against an estimate of 18,000 cells.
     - serious
     - Ingress queues double as crossbar inputs. The specification keeps a flop inventory per level,
       and the planned size is corrected at trial synthesis where a sound design needs more. Its flop
       inventory now gives synthesis of the top by unit (37,413 cells, 13,231 registers, commit
       2c8994a) and corrects the top's size to about 37,400 cells and the block's to about 250,000.
     - Trial synthesis of both levels: cell and flop counts per unit against the inventory.
     - passed: synthesis of RTL 5a763fa gives the bank 23,430 cells (4,932 registers, MT_DEPTH 16)
       and the top 37,603 cells (13,231 registers); with the pin registers and deeper port queues
       of RTL e56f4f0 the top has 48,592 cells (16,935 registers), and the inventory follows
   * - DR-12
     - At 1.2 to 1.5 W/mm2 and about 40 bumps a rail, the top drops 1.2% to 3.0% depending on how
       bumps feed M9, and the partition only 0.2% to 0.3%, so a split that favours the partition
       leaves the top short.
     - serious
     - 2.0% in the top and 0.4% in the partition at peak power. M9 straps as wide as a bump pad,
       with sources under each pad. M7 lands on every partition M6 strap at 12 um pitch or less, and
       the partition's IR run takes its sources at those landings.
     - Sign-off IR at each level in function and shift, and the project's summed-IR script.
     - closed: the summed drop is 2.394% (VDD) and 2.082% (VSS) in function and 0.608% and 0.403% in shift on
       the release run of 0c4eda7, layout 8a035da (``runs/solleret_l2/signoff_8a035da.rst``). Before
       that: the bank's functional drop is 1.39% at its M7 landings (sign-off of 7ac4c8e), within
       the locked 2.4% but over its planned share of 0.4%. The whole run of 35cfb40 read the top's
       functional drop at 4.47% and 6.11%, traced to a channel's rails 10 um from its only M7 pair;
       with two pairs in each channel (6da0bb5) the whole run of 7caeacd reads 2.08% and 2.02%, and
       ``ir_sum`` sums 3.46% and 3.35% in function, missed, and 0.73% and 0.70% in shift, met. The
       top's share is the bump-to-partition drop at 2.4 W/mm2, above the plan's 1.2 to 1.5
       (``runs/solleret_l2/ir_6da0bb5.rst``, ``runs/solleret_l2/signoff_7caeacd.rst``). On d9affdc
       the sum is 3.31% and 3.35%. Bumps in a checkerboard with the bank's small macros under the
       landings meet it at 1.88% and 2.08% (``runs/solleret_l2/grid_ce15d78.rst``), and 8a035da
       closes that top's port hold and the banks' scan_en tree.
   * - DR-13
     - Queue head to arbiter, grant and pop must close in 943 ps, about 350 um of wire each way at
       SS. With the queues over the ports and the arbiters by the far banks, the loop misses by 90 to
       190 ps.
     - serious
     - The crossbars and the port queues sit together over the port end of the die. The long haul to
       the banks is separate credited stages, with a spare stage if placement needs it.
     - Placed timing of the top at SS on the arbitration paths, with their wire lengths.
     - passed in sign-off: the whole run on the routed top of flow 6faecb9 (RTL e56f4f0) meets
       setup on every path at SS with 16.3 ps to spare, the arbitration loops included, and flat
       timing across both levels reads +14.9 ps (f482228: +12.6 and +6.6 ps). The routed top of flow 7d557a2 had missed by 337 ps,
       where the inputs reached ingress entries 270 um from their pins; the pin register of e56f4f0
       gives that wire a cycle (``runs/solleret_l2/timing_7d557a2.rst``,
       ``runs/solleret_l2/closure_1136bc6.rst``, ``runs/solleret_l2/closure_7ef6583.rst``).
   * - SR-1
     - After a capture, shifting resumes with the phase count wherever the capture left it, so the
       next burst starts on a later phase and the chains shift out of order.
     - serious
     - The phase count is held at 0 while ``scan_en`` is 0, so every shift burst starts with
       ``sclk0``.
     - Bench run ``shift``: after captures of one and two ``tclk`` cycles, ``scan_phase`` is high in
       the first ``tclk`` cycle after ``scan_en`` rises.
     - passed: bench run ``shift`` on commit c01312d
   * - SR-2
     - Two read misses to new lines of one set, a cycle apart, both pick the same free way, so one
       fill overwrites the other's line.
     - serious
     - Victim choice leaves out every way that an older request in the pipeline hits or allocates.
       If no way is left, the miss parks in the miss table without a memory read and retries.
     - Bench run ``miss_table``: two misses to one set a cycle apart while the other three ways wait
       for fills, and two misses or allocating WRITEs to new lines of an empty set 0 to 4 cycles
       apart. Both lines' data must be right, each line fetched once.
     - passed: bench run ``miss_table`` on commit c01312d
   * - SR-3
     - Credits given against free miss-table entries leave requests in flight uncounted, so a burst
       of misses to one bank overflows the miss table.
     - serious
     - A request enters the bank pipeline only while the free miss-table entries exceed the requests
       in the pipeline that may need one. Requests wait in the input queue, which the credits guard.
     - Bench run ``miss_table``: many outstanding misses to one bank at full rate, and 120 misses and
       followers from all ports to bank 5 with fills 100 to 140 cycles late. No request may be lost,
       and link 5 never has more reads out than the 16 miss-table entries.
     - passed: bench run ``miss_table`` on commit c01312d
   * - SR-4
     - A port writes the words of an absent line in order. A WRITE that follows the allocating WRITE
       into the miss table waits for a fill that nobody asked for, or asks for one, so the line
       is fetched for nothing or the WRITE is never performed.
     - serious
     - A follower of an allocating WRITE replays once that write has updated the tag and the dirty
       mask, with no memory read. In this pipeline the next WRITE either issues right behind the
       allocating WRITE and sees the allocation through the tag bypass and the dirty mask through the
       store bypass, or issues after its writes have landed. Either way it hits the line. A memory
       read goes out only for a READ or atomic that needs bytes outside the dirty mask.
     - Bench run ``lines``: all eight words of an absent line written in order, then RELEASE, then a
       read, and a WRITE to a new line followed 1 to 8 cycles later by a second WRITE or a READ of its
       byte. The data must be right and no fill read may appear on the link.
     - passed: bench run ``lines`` on commit c01312d
   * - SR-5
     - The scan ports run on divided phases of ``tclk``, and nothing at the boundary shows which
       ``tclk`` cycle carries ``sclk0``, so a tester cannot align its shift bursts.
     - serious
     - The output pin ``scan_phase``, registered on ``tclk``, is high in the ``tclk`` cycle in which
       ``sclk0`` pulses.
     - Bench run ``shift``: ``scan_phase`` high once every four ``tclk`` cycles and in step with the
       first phase of each burst.
     - passed: bench run ``shift`` on commit c01312d
   * - AR-1
     - A replayed atomic frees its miss-table entry at t+2 and lands its write at t+4. A RELEASE of
       its port waits only for that entry, so ``rel_ack`` rises at t+3, before the write.
     - serious
     - While a replayed atomic is in the atomic stage, no marker of its port is acknowledged.
     - Bench run ``release``: six replayed atomics, each followed at once by a RELEASE, and a read
       from another port after each answer. At the pins that read reaches the bank after the write
       has landed whether or not the bank holds ``rel_ack``, so the run does not detect a missing
       hold.
     - open: bench run ``release`` passes on commit c01312d, but no committed test can see the
       one-cycle hold
   * - AR-2
     - An atomic answers a cycle after a READ, so its response credit is held a cycle longer. With
       a response queue sized for a READ's round trip, a chain of atomics to one word retires seven
       in eight cycles.
     - serious
     - A credit pulse counts in the cycle in which it arrives, so an atomic holds its credit four
       cycles in the bank, as before the atomic stage. The top's response queues have six entries,
       which cover the round trip of a same-word atomic chain (commit adffb75).
     - Bench run ``perf``, figure ``same_word_atomics_per_cycle``.
     - passed: run ``perf`` gives 1.00 on commit c01312d
   * - AR-3
     - A READ issued right behind an atomic would answer at the same edge as the atomic, and would
       read before the atomic's result exists.
     - serious
     - The slot behind an atomic stays empty or holds a forwarded atomic. Assertions in the bank
       pipeline fail a run in which two answers, or a data-stage and an atomic-stage write, meet at
       one edge, or a read meets a write.
     - Every bench run, through the assertions.
     - passed: every bench run on commit c01312d
