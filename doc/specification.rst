==========================
Solleret-L2 specification
==========================

Solleret-L2 is the shared L2 cache and crossbar of one compute cluster. Eight compute units reach it
through eight request ports. Behind an 8x8 request crossbar sit eight banks of 16 KB each, four-way
set-associative with 64-byte lines, and each bank owns one memory link. Responses return through an
8x8 response crossbar. The banks execute 32-bit atomics with mod-3 residue checks. An APB register
file on its own clock starts a flush of every bank, arms error injection and reads the error counts.
We build it in ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C.

This document is the plan. It fixes the units, the pipelines, the rules that keep memory correct,
the registers, resets, clocks and test, the flop inventory, the floorplan and the power grid, and it
derives the main sizes and margins. What a user sees at the pins is specified in 'Solleret-L2
interface', and the review findings and their fixes are in 'Solleret-L2 design review table'. Both
rest on 'Solleret-L2 requirements', 'Solleret-L2 architecture' and 'Solleret-L2 design review'.

A short example shows the flow. Compute unit 2 reads the word at byte address 0x0000_0123_4540.
Address bits [8:6] are 5, so the request goes to bank 5. The port's pin register accepts it at
edge 0 and its ingress queue takes it at edge 1. The arbiter for bank 5 grants it at edge 2, it
travels the spine at edge 3 and lands in bank 5's input queue at edge 4. The bank reads the four
tags of set 0x2A at edge 5 and the data chunk at edge 6, and sends the word back at edge 7. The
response queue for bank 5 takes it at edge 8 and port 2's egress drives it onto the pins at edge 9.


Levels and units
================

The block has two levels. The top, ``solleret_l2``, holds everything between the pins and the
banks. The bank partition, ``l2_bank``, is one hardened design placed eight times as ``u_bank0`` to
``u_bank7`` with no parameter override. Bank b gets ``bank_id`` strapped to b.

.. list-table:: Units of the top
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``l2_port`` (x8)
     - Pin register, and an ingress queue of four entries read directly by the request arbiters.
       A credit count by the pins gives the registered ready. Opcode and mask checks. RELEASE
       broadcast and its limit of three outstanding. A response egress queue of two entries, which
       also carries the port's own error answers and RELEASE answers, so that ``rsp_ready`` moves
       only that queue.
   * - ``l2_xbar_req``
     - A round-robin arbiter per bank over the eight ingress queue heads, with a credit counter for
       that bank's input queue. The crossbar output register, then the long-haul register toward the
       bank. The operand residues are formed between the two registers.
   * - ``l2_xbar_rsp``
     - A response queue of six entries per bank, credited to that bank, and a round-robin arbiter per
       port over the eight queues into the port's egress.
   * - ``l2_release``
     - A 2-bit count of ``rel_ack`` pulses for each port and bank, behind a long-haul register.
   * - ``l2_apb``
     - The register file on the APB clock and the command handshakes into the core clock.
   * - Error counters
     - Eight 16-bit saturating counts of ``err_pulse``, in the core clock domain.
   * - ``l2_link`` (x8)
     - The link stage at the pins, with credits back to its bank in both directions.
   * - ``l2_testclk``
     - The four shift phases, their clock gates, the clock muxes and the ``scan_phase`` output.
   * - ``l2_rst``
     - Reset synchronizers and the registered reset distribution to the banks.

.. list-table:: Units of the bank
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Input queue
     - Six entries, filled by the crossbar against request credits.
   * - Tag walk
     - Writes zero to the 64 sets of the four tag macros after every reset.
   * - Pipeline
     - Tag, data, atomic and result stages, hazard compares, victim choice and the write stage.
   * - Atomic unit (``l2_amo``)
     - Two 32-bit lanes with mod-3 residue checks on the adder and the subtractor.
   * - Miss table
     - ``MT_DEPTH`` entries, address match in flops, payload in two register-file macros.
   * - Replacement
     - Pseudo-LRU, 3 bits a set, in flops.
   * - Fill and eviction
     - The fill buffer, the eviction buffer, the memory read queue and the link request register.
   * - Flush
     - Drain, write-back walk and invalidation.
   * - Release tracking
     - Decides when each RELEASE marker may be acknowledged.

The bank's eleven macros are named as the kit names them.

.. list-table:: Macros of one bank
   :header-rows: 1
   :widths: 25 10 20 45

   * - Macro
     - Count
     - Size (um)
     - Contents
   * - ``fakeram7_64x28``
     - 4
     - 14.63 x 6.00
     - Tags, one macro a way, entry = set: {tag 25, valid, filled, pending}.
   * - ``fakeram_256x128``
     - 4
     - 16.72 x 84.00
     - Data. Macro k holds bytes 16k to 16k+15 of every line (words 2k and 2k+1), entry =
       {set, way}.
   * - ``fakeram_256x64``
     - 1
     - 16.72 x 42.00
     - Dirty byte mask, a bit a byte of the line, entry = {set, way}.
   * - ``fakeregfile_32x46``
     - 2
     - 6.08 x 16.80
     - Miss-table payload, one read and one write port.

The eleven macros cover 6,876 um2 a bank, so the block holds 88 macros.


Address map
===========

Byte addresses are 40 bits wide. A line is 64 bytes, a word 8 bytes.

.. list-table:: Address fields
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Use
   * - [2:0]
     - byte
     - Selects bytes within the word. The byte mask does this job in every request.
   * - [5:3]
     - word
     - Word within the line.
   * - [8:6]
     - bank
     - Bank and memory link.
   * - [14:9]
     - set
     - 64 sets a bank.
   * - [39:15]
     - tag
     - 25 bits.

A bank holds 64 sets x 4 ways x 64 B = 16 KB, and the block 128 KB. The crossbar sends a bank
``req_addr`` = {addr[39:15], addr[14:9], addr[5:3]}, 34 bits, because the bank id is implied. The
bank's line address for the miss-table match is {tag, set}, 31 bits. A bank forms the link address
from its ``bank_id``: ``mem_req_addr[36:0]`` = addr[39:3] = {tag, set, bank, word}. A memory read
names its line with word 0.

Consecutive lines go to consecutive banks. A kernel that streams through memory therefore spreads
over all eight banks, and eight units that each stream their own region rarely meet in one bank.


Ports
=====

Ports of the top
----------------

Every compute port and memory link leaves the south edge, and everything else leaves the north
edge. The protocol of each port is in 'Solleret-L2 interface'.

.. list-table:: Ports of ``solleret_l2``
   :header-rows: 1
   :widths: 28 12 12 48

   * - Group
     - Pins each
     - Copies
     - Signals (width)
   * - Compute port p, ``cu<p>_``
     - 197
     - 8
     - In: ``req_valid``, ``req_op`` (4), ``req_addr`` (40), ``req_data`` (64), ``req_mask`` (8),
       ``req_id`` (6), ``rsp_ready``. Out: ``req_ready``, ``rsp_valid``, ``rsp_data`` (64),
       ``rsp_id`` (6), ``rsp_err``.
   * - Memory link b, ``mem<b>_``
     - 189
     - 8
     - Out: ``req_valid``, ``req_write``, ``req_addr`` (37), ``req_data`` (64), ``req_mask`` (8),
       ``req_tag`` (5), ``rsp_ready``. In: ``req_ready``, ``rsp_valid``, ``rsp_data`` (64),
       ``rsp_tag`` (5), ``rsp_last``.
   * - Clocks and resets
     - 5
     - 1
     - In: ``clk``, ``rst_n``, ``pclk``, ``apb_rst_n``, ``tclk``.
   * - APB, ``apb_``
     - 81
     - 1
     - In: ``psel``, ``penable``, ``pwrite``, ``paddr`` (12), ``pwdata`` (32). Out: ``prdata`` (32),
       ``pready``, ``pslverr``.
   * - Test
     - 67
     - 1
     - In: ``test_mode``, ``scan_en``, ``scan_in`` (32). Out: ``scan_out`` (32), ``scan_phase``.

The south edge carries 8 x 197 + 8 x 189 = 3,088 pins and the north edge 153, so the top has 3,241
pins.

Partition pins
--------------

Every partition pin stands on the edge that faces the spine. Credits flow against the data, one
pulse a credit.

.. list-table:: Pins of ``l2_bank``
   :header-rows: 1
   :widths: 24 8 10 58

   * - Pin
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - The core clock in function, the bank's shift phase in test.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, already synchronized by the top.
   * - ``bank_id``
     - in
     - 3
     - Strapped by the top.
   * - ``req_valid``, ``req_port``, ``req_op``, ``req_addr``, ``req_data``, ``req_mask``,
       ``req_id``, ``req_residue``
     - in
     - 1, 3, 4, 34, 64, 8, 6, 4
     - A request from the crossbar. ``req_residue[1:0]`` = data[31:0] mod 3 and
       ``req_residue[3:2]`` = data[63:32] mod 3, formed in the request crossbar.
   * - ``req_credit``
     - out
     - 1
     - One pulse for each input-queue entry freed.
   * - ``rsp_valid``, ``rsp_port``, ``rsp_id``, ``rsp_data``, ``rsp_err``
     - out
     - 1, 3, 6, 64, 1
     - A response toward the response crossbar.
   * - ``rsp_credit``
     - in
     - 1
     - One pulse for each response-queue entry freed in the top.
   * - ``mem_req_valid``, ``mem_req_write``, ``mem_req_addr``, ``mem_req_data``,
       ``mem_req_mask``, ``mem_req_tag``
     - out
     - 1, 1, 37, 64, 8, 5
     - A link request beat toward the link stage.
   * - ``mem_req_credit``
     - in
     - 1
     - One pulse for each beat that has left the link stage at the pins.
   * - ``fill_valid``, ``fill_data``, ``fill_tag``, ``fill_last``
     - in
     - 1, 64, 5, 1
     - A fill beat from the link stage.
   * - ``fill_credit``
     - out
     - 1
     - One pulse for each fill-buffer entry freed.
   * - ``rel_ack``
     - out
     - 8
     - One pulse per RELEASE marker, a bit a port.
   * - ``err_pulse``
     - out
     - 1
     - One pulse per residue mismatch.
   * - ``flush_start``
     - in
     - 1
     - One-cycle pulse that starts a flush.
   * - ``flush_busy``
     - out
     - 1
     - High from the cycle after ``flush_start`` until the flush is done and every link credit is
       back.
   * - ``inject_arm``
     - in
     - 1
     - One-cycle pulse that arms error injection.
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - Test controls.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - The partition's four scan segments.

Every receiver of credits starts with none, and each sender pulses its whole count once after
reset, one pulse a cycle: the bank sends 6 ``req_credit`` and 8 ``fill_credit`` pulses after its
tag walk, and the top sends 6 ``rsp_credit`` and 2 ``mem_req_credit`` pulses as the bank leaves
reset. The bank sends no answer and no link beat before those credits arrive.

The partition has 417 pins. On its 142.61 um pin edge that is 0.34 um a pin.


Transactions and ordering
=========================

A compute unit sends READ, WRITE, RELEASE and ten atomics (ADD, SMIN, SMAX, UMIN, UMAX, AND, OR,
XOR, XCHG, CAS). Opcodes 13 to 15 are illegal. READ returns the masked bytes of a word, and bytes
outside the mask read as zero. WRITE is posted and writes the masked bytes. An atomic acts on one or
both 32-bit lanes and answers the old value of its lanes. RELEASE answers once every bank has
performed all of this port's earlier writes and atomics. Every answer carries the request's id.

The port itself answers an illegal request with ``rsp_err`` = 1 and data 0, and the request changes
nothing. Illegal are an unknown opcode, an atomic with a mask other than 0x0F, 0xF0 or 0xFF, CAS
with mask 0xFF, and a READ or WRITE with mask 0.

Requests from one port to one line are performed in order. Nothing else is ordered, except by
RELEASE. A bank performs every request to one word in one serial order, so each atomic is applied
exactly once and every READ returns the value that order gives. Responses leave a bank out of order,
because hits go ahead while misses wait, and the request id lets the unit match them. We chose the
id over a reorder buffer, because the id costs 12 pins a port, while a reorder buffer deep enough for
eight reads a cycle would cost about 8,000 flops in the top. 'Solleret-L2 interface' gives the outcome of
every case in which requests meet.


Read-hit pipeline
=================

A read hit without contention takes eight cycles from the accepting edge to the edge that loads the
egress register. No valid/ready handshake spans more than one hop. The long haul between the
crossbars and the banks, and between the banks and the link stages, is register stages with credits
returned.

.. list-table:: Read hit, edge by edge
   :header-rows: 1
   :widths: 8 20 72

   * - Edge
     - Where
     - What happens
   * - 0
     - Port
     - The pin register by the pins accepts the request.
   * - 1
     - Port
     - The ingress queue takes it, and its legality is checked on the way in.
   * - 2
     - Request crossbar
     - The bank's arbiter grants the queue head, and the crossbar output register takes it.
   * - 3
     - Spine
     - The long-haul register takes it, with the operand residues formed from the output register.
   * - 4
     - Bank
     - The input queue takes it.
   * - 5
     - Bank
     - The four tag macros are read.
   * - 6
     - Bank
     - One data macro is read at {set, way}, and the dirty macro beside it.
   * - 7
     - Bank
     - The response register takes the word, bytes outside the mask zeroed.
   * - 8
     - Response crossbar
     - The response queue for that bank takes it.
   * - 9
     - Port
     - The port's arbiter moves it into the egress queue, whose head drives the pins.

The limit is 11 cycles. The plan left three stages for wires or for the arbitration loops, and the
pin register takes one. The routed top of flow commit 7d557a2 missed setup by up to 263 ps from
the compute inputs to the ingress queues, which stood 270 um from their pins beside the crossbars
(``runs/solleret_l2/timing_7d557a2.rst``). The pin register stands by the pins and gives that wire a
whole cycle. A long-haul stage more on the request side would need two more request credits and a
deeper bank input queue, so the remaining two stages stay unused. The request arbiters read the ingress queue heads directly, so the loop
from queue head to arbiter, grant and pop closes in one cycle. The crossbars and the port queues
therefore sit together over the port end of the die, as the floorplan describes.


Bank pipeline
=============

Stages
------

The bank issues at most one slot an edge into its pipeline. A slot is a new request from the input
queue, a replay from the miss table, a complete fill, or a flush step. Call the issue edge t (edge 4
of a read hit). Every macro does one access an edge. Every macro write is registered before it
reaches the macro, so the write pins of the tag, data and dirty macros are driven by flops alone.
The data and dirty macros see their write enable, address and write data straight from the write
stage's flops, with a select between write and read and the ``scan_en`` register as the only gates.

.. list-table:: Bank pipeline, for a slot issued at edge t
   :header-rows: 1
   :widths: 14 86

   * - Edge or cycle
     - Work
   * - before t
     - The issue logic picks the slot and drives its set to the four tag macros. A replay's payload
       was read from the miss-table macros on the edge before.
   * - t
     - The tags of all four ways are read. The slot enters the tag stage.
   * - t to t+1
     - Tag compare on all four ways (valid and equal tag), with each way's filled and pending bits.
       Hazard checks against the older slots in the data and result stages. Victim choice. One chunk
       macro (word / 2) and the dirty macro are read at {set, way}, or all four chunk macros for a
       WRITE, a replay, a fill or a flush step, which may need the whole line. The read enables come
       from the slot's own flops, and only the way of the read address comes from the tag compare.
   * - t+1
     - The data chunk, or the whole line, and the dirty mask are read. The tag write of an
       allocation, a fetch, a pending clear, a fill or a flush step is registered. The slot enters
       the data stage.
   * - t+1 to t+2
     - Hit decision on an unfilled line from the dirty mask, word select and byte masking. A WRITE
       merges its bytes into every chunk at the word's place, and the write enable picks the chunk.
       A fill merges under the dirty mask. A miss prepares its miss-table entry.
   * - t+2
     - The tag write lands. The result stage is loaded and a READ hit's response leaves on
       ``rsp_valid``. The data and dirty writes of a WRITE, fill, allocation or flush step are
       registered. An atomic hit registers its old word, the other word of its chunk and its dirty
       mask in the atomic stage. A miss writes its miss-table entry (payload macros and address
       flops). An evicted line enters the eviction buffer and a memory read joins its queue.
   * - t+2 to t+3
     - Atomic stage: both lanes of the atomic unit and their residue checks, from registers.
   * - t+3
     - The data and dirty writes of a WRITE, fill, allocation or flush step land. An atomic's
       response leaves, and its data and dirty writes are registered with the residue mismatch flag.
   * - t+4
     - An atomic's data and dirty writes land, unless its registered mismatch flag is set.

A READ hit answers at edge t+2, three cycles after the input queue took the request. An atomic
answers at t+3, because its residue check needs a cycle of its own: from the macro's read data,
through the word select, the adder and the residue compare, the path was 25 levels and missed the
clock at placement. A read hit reads one data macro. A WRITE or atomic reads, merges and writes its
chunk, because the macros have no write masks. An allocation, a fill or a flush step moves a whole
line through all four data macros at once. A write is performed when it lands, at t+3, or at t+4 for
an atomic.

Issue rules
-----------

A request that cannot issue waits where it is, in the input queue or in the miss table. No request
ever waits inside the pipeline. Call a slot a writer if it may write the data or dirty macro: a new
WRITE or atomic, a replay, a fill or a flush step.

1. **Priority.** A staged replay goes first, then a complete fill, a flush step, and the input queue
   head. While a complete fill waits, no replay is staged and no new WRITE or atomic issues. The fill
   therefore issues at most four cycles after it completes: behind the one replay that may already be
   staged, once the stores ahead have left the tag, data and atomic stages. This bound matters
   because the fill buffer returns its fill credits only after the fill issues, and a link partner
   may refuse write beats until its fill beats are taken. No slot that waits for the link, such as a
   replay that parks behind a busy eviction buffer, can then hold a fill back.
2. **No read at the edge of a write.** A WRITE, fill, allocation or flush step issued at t writes
   the data and dirty macros at t+3, which is when the slot issued at t+2 would read them. An
   atomic issued at t writes at t+4, when the slot issued at t+3 would read. Such a slot stays
   empty, or holds an atomic that reads no data under rule 4.
3. **Replays, fills and flush steps also keep the next slot free.** Their tag write lands at t+2, and
   the slot issued at t+1 would read stale tags. They issue only with no write outstanding: no
   writer in the tag or data stage and no atomic in the atomic stage. A replay is staged only when
   it can issue at the next edge under this rule.
4. **Same-word atomics.** A new atomic to the same word as the new atomic in the tag stage reads no
   data and takes the forwarded word instead. So does a new atomic to the same word as the new
   atomic in the data stage when the tag stage is empty.
5. **The slot behind an atomic.** A new atomic at t answers at t+3 and registers its result then,
   too late for a slot issued at t+1 to take its word. The slot at t+1 stays empty or holds an
   atomic under rule 4. If the atomic at t was itself forwarded from the slot at t-1, and rule 2
   leaves the slot at t+1 free to read, that slot may also hold a new atomic to another word. It
   reads at t+2 behind the result registers of the atomic at t-1. The forwarded atomic loads the
   result registers at t+3, the edge that starts the new atomic's atomic stage, which then takes
   that dirty mask and, in the same chunk, that word. Its write at t+5 follows the forwarded
   atomic's at t+4 and carries both. Only atomics hold this slot, so no READ answers at the same
   edge as an atomic.
6. **Tag port.** No slot issues at the edge at which a registered tag write lands. That happens only
   two edges after a new WRITE that allocated, whose next slot then holds a new request.
7. **Miss-table space (second review, case SR-3).** A new request enters the pipeline only while the
   free miss-table entries exceed the new requests in the tag and data stages, which may still need
   one. A RELEASE marker needs no entry. Replays already own theirs.
8. **Response credits.** A request that answers (a READ or an atomic) takes a response credit when it
   issues, and gives it back if it goes to the miss table instead of answering. A credit pulse on
   ``rsp_credit`` counts in the cycle in which it arrives. A credit then spends three cycles in the
   bank for a READ, from its arrival to the response register, and four for an atomic, as it did for
   both before the atomic stage.
9. **Flush and tag walk.** No new request issues during a flush or the tag walk after reset.

Reads never hold each other up, so a bank reads every cycle. Two new WRITEs issue at t and t+1, the
slots t+2 and t+3 stay free, and the next pair issues at t+4. Atomics to different words issue at t,
t+2, t+4 and so on, each one reading behind the write of the one before through the bypass. Either
stream goes at one store every second cycle. Where WRITEs and atomics alternate, an atomic followed
by a WRITE costs five slots, so the rate falls to two stores in five cycles. A chain of atomics to
one word goes one a cycle under rule 4, each writing at its own t+4. A one-slot gap in the chain
costs only that slot. Same-word pairs (words 0, 0, 1, 1, ...) issue at t, t+1, t+2 and t+3 under
rule 5, and the next pair at t+7, so four atomics go in seven cycles. A run of three same-word
atomics is followed by the next at t+6. Every stream of atomics alone keeps one every second cycle
or better, whatever its mix of same-word runs. The bench run ``perf`` measures 0.571 a cycle for
pairs and 0.500 for runs of 3, 1, 2 and 1. A replay, fill or flush step takes three slots. With no
stores in flight a staged replay issues every third cycle, so replays of different lines leave three
cycles apart. Replays of one line's entries issue five cycles apart, because the next entry becomes
ready only when the one ahead has left the data stage at t+2, and is then picked and staged a cycle
each. The bench run ``miss_table`` measures both spacings.

The first row of the table below that applies decides.

.. list-table:: Which slot may issue at edge e
   :header-rows: 1
   :widths: 40 60

   * - Slots ahead
     - Slot at e
   * - Slot e-1 is a replay, fill or flush step
     - Empty.
   * - Slot e-1 is a new atomic
     - Empty, or a new atomic to its word (forwarded). If slot e-1 was forwarded from e-2 and slot
       e-3 is not an atomic, also a new atomic to another word.
   * - Slot e-2 is a new WRITE, a replay, a fill or a flush step, slot e-3 is an atomic, or a tag
       write lands at e
     - Empty, or a new atomic to the word of the new atomic at e-1, or at e-2 with e-1 empty
       (forwarded).
   * - Slot e-1 is a new WRITE
     - A new request.
   * - None of the above
     - Any slot, by priority. A new atomic to the word of a new atomic at e-2, with e-1 empty, is
       forwarded.

Hazards
-------

Rules 2, 3 and 5 mean that a slot reads its tags, data and dirty mask after every older write has
landed, except for the slot right behind a new WRITE and the slot two behind a new atomic. The
hazards that remain come from those slots, from requests that go to the miss table, and from atomics
that follow each other.

* **Follow (DR-01).** A new request to a line that has waiting entries in the miss table, or that an
  older slot in the data or result stage sends to the miss table, follows it into the miss table,
  whatever its kind. It reads no data, allocates nothing and writes nothing. The data stage checks
  once more against the slot one ahead, which has decided by then. One line therefore never sits in
  two ways, and a younger store never passes an older read.
* **Bypass behind a store.** The slot right behind a new WRITE reads the data and dirty macros at
  t+2, before that WRITE's data lands at t+3. The slot two behind a new atomic reads at t+3, before
  the atomic's data lands at t+4. In both cases the store loaded the result registers at the edge of
  the slot's read. When the store's write is enabled and names the same {set, way}, the slot takes
  the store's dirty mask from the result registers, and when it names the same chunk, the store's
  chunk too, with its own word or the other word of the chunk as it was written. After a residue
  mismatch the write is suppressed, the macros still hold the old values, and the slot keeps what it
  read (DR-07). The issue rules never let a new WRITE and an atomic load the result registers at one
  edge.
* **Tag bypass behind an allocation.** A new WRITE that misses may allocate with a new request right
  behind it. That request read the tags at t+1, before the allocation's tag write lands at t+2. In its
  tag stage the allocated way shows the allocating line as valid, unfilled and not pending, so a
  request to that line hits and a request to the victim's line misses. Its dirty mask and chunk come
  through the bypass above. The pipeline model found this case as a hit on a way that an older
  request is reallocating ('Model checking of the bank protocol', rule ``RULE_NO_HIT_ON_VICTIM``). In
  the model such a request parks in the miss table and retries. Here it never sees the old line at
  all, so it takes the miss path of its kind at once: a READ or atomic goes to the miss table, and a
  WRITE allocates another way, since the reallocated way is excluded as a victim. No other slot can
  read stale tags of a reallocated way, because rule 6 keeps the slot two behind off the tag port.
* **One eviction at a time.** The eviction buffer holds one line. An allocation with a valid victim
  parks while the buffer is busy or while the allocation ahead of it in the data stage fills the
  buffer at the next edge. Two allocations can only be adjacent behind a pair of new WRITEs.
* **Forwarding (DR-02).** An atomic takes the forwarded word only when the slot one ahead is a new
  atomic to the same word, or when the slot one ahead is empty and the slot two ahead is such an
  atomic. Any store, fill, eviction or other request in between means a read or the bypass from that
  store, so a store between two atomics is always seen. The bypass and the forwarding take only the
  last store ahead, never one further back past another writer, with one exception: an atomic to
  another word that issues right behind a forwarded atomic reads the line before that atomic's
  write lands. In its atomic stage it takes that atomic's dirty mask and, in the same chunk, its word,
  so its write carries both updates.
* **Victim exclusion (second review, case SR-2).** Victim choice leaves out every pending way and
  every way that an older slot in the data or result stage of the same set hits or allocates. A way
  that an older slot fetches for is covered too, because that slot hit it or allocated it. A READ that
  hits in its tag stage and finds its bytes missing in the data stage keeps its way excluded. If no
  way is left, the miss parks in the miss table without a memory read.
* **Streaming stores to a new line (second review, case SR-4).** The WRITE that allocates a line
  writes its tag at t+2. The next WRITE to that line issues at t+1 and sees the allocation through the
  tag bypass, or issues at t+4 or later and reads the new tag. Either way it hits the line, and its
  dirty mask includes the first WRITE's bytes. No memory read goes out for it unless a READ or atomic
  needs bytes outside its dirty mask.

Forwarding
----------

The result registers of a store hold the new word, the other word of its chunk, the old word, the
dirty mask before and after, and the registered mismatch flag. A new WRITE loads them at t+2 from the
data stage and an atomic at t+3 from the atomic stage. The forwarding mux passes the new word to the
atomic one slot behind, or the old word when the flag is set, so a failed result is never forwarded
(DR-07). That atomic reads nothing, and its atomic stage starts at the edge at which the result
registers load, so the mux feeds its lanes directly. An atomic two slots behind, with an empty slot
between, takes the same mux output in its data stage and registers it as its old word. The follower
merges its own result into the forwarded chunk, so its write at its own t+4 carries both updates.

Every select of the forwarding and bypass muxes comes from registers. The loop holds only the
forwarding mux, the lane ALU and the result register. The residue check starts at the atomic stage's
registers and ends in the registered mismatch flag, which gates the atomic's write enable at t+4.
The flag is a register at the start of the next atomic's stage, so the forwarding mux has it in
time. No macro read data enters the atomic stage: a non-forwarded atomic takes its old word from the
register loaded at t+2.

Hit, miss and allocation
------------------------

A line in a way is valid or not, filled or not, and pending or not. A write miss allocates without a
fill, so a valid line may be unfilled and hold only the bytes that its dirty mask names. A pending
line has a memory read or waiting replays outstanding and is never a victim.

New requests allocate only for a WRITE. A new READ or atomic that misses goes to the miss table,
and its replay allocates and fetches the line. That keeps the tag and data ports free for hits.

.. list-table:: Outcome of a new request and of a replay
   :header-rows: 1
   :widths: 22 26 26 26

   * - Tags say
     - New READ or atomic
     - Replayed READ or atomic
     - WRITE, new or replayed
   * - Hit, filled
     - Hit.
     - Hit. The last replay of a fetched line clears its pending bit.
     - Hit. The bytes are written and their dirty bits set.
   * - Hit, unfilled, dirty mask covers the bytes
     - Hit.
     - Hit.
     - Hit.
   * - Hit, unfilled, bytes missing
     - To the miss table.
     - Fetch. The pending bit is set and one memory read goes out.
     - Hit.
   * - Miss, a way free
     - To the miss table.
     - Allocation with a fetch. The victim is evicted, the tag is written {tag, valid, unfilled,
       pending}, the dirty mask zero, and one memory read goes out.
     - Allocation without a fill. The victim is evicted, the tag is written {tag, valid, unfilled,
       not pending}, the dirty mask names the written bytes, and the chunk is written.
   * - Miss, no way free
     - To the miss table.
     - Parks.
     - Parks.

An allocation also parks while the eviction buffer still holds the previous victim, or while the
memory read queue is full. Victim choice takes the lowest-numbered invalid way that is not excluded,
else the pseudo-LRU choice among the allowed ways. The pseudo-LRU bits of a set are updated on every
hit and allocation.

Fill, eviction and link order
-----------------------------

Every line read from memory is one link read beat, with the line's address and word 0, tagged with
the index of the miss-table entry that fetched it. The fill returns 8 beats in word order, which
collect in the fill buffer. A complete fill reads all four chunks and the dirty mask, keeps every
byte whose dirty bit is set, takes the fill's bytes for the rest, and writes the tag (valid, filled,
pending) at t+2 and all four chunks at t+3 from the write stage's 512-bit register. The fill buffer then returns its 8 fill credits, one a cycle, and the
line's waiting entries replay in order.

A victim with a non-zero dirty mask goes into the eviction buffer, which holds one line. It is sent
as one write beat for each word with dirty bytes, in word order, each with that word's 8 mask bits. A
clean victim sends nothing. Memory reads wait in a two-entry queue behind any eviction, so a
write-back of a line always leaves before a later read of the same line, and the link partner
performs them in that order (DR-05). A link beat leaves only on a link credit.


Miss table
==========

Size and format
---------------

The miss table holds ``MT_DEPTH`` entries. We plan 32, and 16 to 32 are accepted. The depth is set
after trial synthesis to come nearest 22,000 cells a partition. Synthesis of the bank with its atomic
stage, by the project's synthesis script at the slow corner with 60 ps of the period held back, gave
23,513 cells and 4,932 registers at 16 entries, and 25,921 cells at 24, so ``MT_DEPTH`` is 16
(commit cb34023). Before the atomic stage, trials of the bank at commit c1eca9d gave 25,193 cells at
32 entries, 22,944 at 24 and 20,562 at 16. Throughput does not depend on it,
because hits never wait for misses. The link tag is the entry index, and 5 bits cover 32 entries.

The payload of an entry is 92 bits, kept in the two register-file macros.

.. list-table:: Miss-table payload
   :header-rows: 1
   :widths: 20 20 60

   * - Macro
     - Bits
     - Fields (width), from the top bit down
   * - Upper
     - 46
     - port (3), id (6), opcode (4), word (3), mask (8), data[63:42] (22)
   * - Lower
     - 46
     - data[41:0] (42), operand residues (4)

The address match, the order and the state of each entry are in flops.

.. list-table:: Miss-table flops per entry
   :header-rows: 1
   :widths: 24 10 66

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - The entry is in use.
   * - line
     - 31
     - {tag, set}, matched against every new request in the tag stage.
   * - predecessor
     - 6
     - The next older entry of the same line, with a flag for none. The entries of a line form a
       chain, and only its oldest entry replays.
   * - tail
     - 1
     - The youngest entry of its line.
   * - state
     - 2
     - Ready to replay, busy in the pipeline, waiting for a fill, or waiting for a way in its set.
   * - fetch
     - 1
     - The line's fill is due, or the request needs bytes the line lacks.
   * - way
     - 2
     - The way that holds the line, once allocated.
   * - port
     - 3
     - The requesting port, for RELEASE tracking.
   * - sequence
     - 2
     - The count of this port's RELEASE markers that had passed the pipeline when the entry was
       written.
   * - store, responds
     - 2
     - The entry writes (WRITE or atomic), and it answers (READ or atomic).

The next free entry and the next entry to replay are chosen a cycle ahead and registered, so no
priority chain over all entries sits in a cycle with other logic.

Replay
------

A line's entries replay oldest first, each through the pipeline like a new request. An entry that
went to the table on a miss is ready at once, and its replay allocates and fetches the line. It then
waits for the fill. When the fill has been written, the line's oldest entry replays again and hits,
and the entries behind it follow in order, one every five cycles, so READs of one line answer five
cycles apart. Replays of different lines can leave every third cycle ('Issue rules'). An entry is
freed when its replay is performed. The last
replay of a fetched line clears the line's pending bit and makes it a possible victim again. Ready
entries of different lines replay round robin.

An entry waits only for a fill that it fetched or for a way in its set. Every other entry is ready,
so the oldest entry of a line replays whenever no fill is outstanding for the line. This is the rule
that the pipeline model needed for streaming stores to a write-allocated line: an entry that follows
an allocating WRITE replays as soon as that WRITE has written the tag and the dirty mask, and no
memory read goes out for it.

Retry with no free way
----------------------

A parked entry holds no way and sent no memory read. When every way of its set is pending, it waits
until a line of its set clears its pending bit, which is the first moment at which a way of its set
is not pending. Otherwise, when it parked because a way was excluded, the eviction buffer was busy or
the memory read queue was full, it is ready at once and retries as soon as the replay logic picks it.
The protocol models took the same decision: a parked entry retries as soon as any way of its set is
not pending. The wake-up cannot be lost. The parking slot reads its tags after every older tag write
has landed (rules 3 and 6), and its entry is written at t+2, while a younger replay clears a pending
bit at t+4 at the earliest. We reached this by reading the RTL, and no run shows the case. Fills and replays go ahead of new requests, and a new request enters only
when a miss-table entry is certain, so a request inside the pipeline can never block the replays that
would free it (DR-03). A pending way is never a victim, so misses to one set cannot evict each other.


Atomics and residue checks
==========================

Operations
----------

An atomic acts on 32-bit lanes. Lane 0 is bytes 0 to 3 and lane 1 bytes 4 to 7. Mask 0x0F names
lane 0, 0xF0 lane 1 and 0xFF both. Let a be the old lane and b the operand lane, data[31:0] for lane
0 and data[63:32] for lane 1.

.. list-table:: Atomic operations on one lane
   :header-rows: 1
   :widths: 12 8 80

   * - Opcode
     - Code
     - New lane value
   * - ADD
     - 2
     - a + b, modulo 2^32
   * - SMIN
     - 3
     - The smaller of a and b as signed 32-bit numbers
   * - SMAX
     - 4
     - The larger of a and b as signed numbers
   * - UMIN
     - 5
     - The smaller of a and b as unsigned numbers
   * - UMAX
     - 6
     - The larger of a and b as unsigned numbers
   * - AND
     - 7
     - a AND b
   * - OR
     - 8
     - a OR b
   * - XOR
     - 9
     - a XOR b
   * - XCHG
     - 10
     - b
   * - CAS
     - 11
     - data[63:32] if a equals data[31:0], else a. One lane only (mask 0x0F or 0xF0), and the
       compare and swap values come from data[31:0] and data[63:32] whichever lane the mask names.

The answer holds the old value of the masked lanes and zero elsewhere. Each lane computes a + b, a -
b and the logic results side by side, and the opcode selects late. The comparisons of SMIN, SMAX,
UMIN, UMAX and CAS come from the subtractor.

Residue checks
--------------

The adder and the subtractor of every active lane carry a mod-3 residue check on every atomic,
whatever the opcode. We follow 'Implementation of 32-Bit Fault Tolerance ALU using VHDL for Checking
bit up to 6 Bits', section 'Residue code': the residue of a sum equals the sum of the residues, and
with modulus 3 only an error that changes the result by a multiple of 3 goes unseen, so every
single-bit error is caught. 'Circuit-Aware Analysis of Arithmetic Error Detection Codes', section
'Arithmetic Codes', explains why a residue code survives addition where a linear block code does
not.

Write r(x) for x mod 3. Because 2^32 mod 3 = 1, a carry or borrow out of bit 31 counts as 1.

* The adder gives a + b = s + c 2^32, with c the carry out, so r(a) + r(b) = r(s) + c (mod 3).
* The subtractor gives a - b = d - w 2^32, with w the borrow, so r(a) - r(b) = r(d) - w (mod 3).

r(b) comes with the request. The request crossbar computes ``req_residue`` from its output register,
and the long-haul register carries it to the bank with the request. Forming it there keeps the mod-3
trees off the arbitration loop. The miss table keeps it with the payload. For CAS the operand is data[31:0] in whichever lane is active,
so its residue is ``req_residue[1:0]``. The bank computes r(a) from the old word, read or forwarded,
and r(s) and r(d) from the results.

A mismatch on any active lane suppresses the data and dirty writes, sets ``rsp_err`` on the
response, whose data is the old value of the masked lanes as usual, and pulses ``err_pulse`` once.
The top counts the pulses in ERR_COUNTb. The mismatch flag is registered with the result, and the
forwarding mux passes the old word when it is set.

For example, ADD with a = 0xFFFF_FFFF and b = 2 gives s = 1 and c = 1. Then r(a) = 0, r(b) = 2,
r(s) = 1 and 0 + 2 = 1 + 1 (mod 3), so the check passes. If bit 0 of s were flipped to give s = 0,
the right side would be 0 + 1 = 1 against 2 on the left, and the mismatch is seen.

Error injection
---------------

An APB write to INJECT_BANKS picks banks (bit b for bank b) and a write of CTRL.inject sends
``inject_arm`` to each of them. An armed bank flips bit 0 of the adder output of the lowest active
lane of the next atomic that it performs, of any opcode. That atomic answers ``rsp_err`` = 1, leaves
memory unchanged and adds one to ERR_COUNTb. The arming is a one-shot. A second arm before an atomic
has used the first does not stack, and a core reset disarms.


Release
=======

A RELEASE at the port's ingress head starts only while the port has fewer than three RELEASEs
outstanding. Otherwise it waits at the head, and the port's later requests wait behind it. Once it
starts, it requests every bank that it has not yet reached, and each bank's arbiter grants it like
any request, so each bank gets a RELEASE marker behind that port's earlier requests to the bank. The
RELEASE leaves the ingress queue one cycle after its last bank grant, because the pop reads the
register of banks reached. The marker passes through the bank's input queue and pipeline in order,
touching no macro.

Each bank counts, for each port, the markers that have passed the end of its pipeline. A miss-table
entry records its port's count when it is written. By then every older request of that port has
either been performed or holds an entry. The port's oldest outstanding marker is acknowledged once no
entry of that port that writes (a WRITE or an atomic) still carries that marker's count, so every
older write of the port has been performed. The bank then pulses ``rel_ack`` for that port, once a
marker, oldest first, one pulse a cycle a port. A store is performed when its write lands, at t+3
for a WRITE and at t+4 for an atomic. A replayed store frees its entry at t+2, and the acknowledge
that this allows leaves its register at t+3 at the earliest. A replayed atomic is then still in the
atomic stage, and while it is there no marker of its port is acknowledged, so the acknowledge leaves
at t+4 at the earliest. Either way ``rel_ack`` never rises before the store's write has landed. A
store ahead of the marker in the pipeline lands no later than the edge at which the marker's count
changes: a WRITE issued one slot ahead lands at t+2 of the marker, and an atomic is at least two
slots ahead under the issue rules and lands at t+2 of the marker or earlier.

``l2_release`` keeps a 2-bit count for each port and bank. A port's oldest RELEASE answers, with data
0 and its id, once all eight of its counts are non-zero, and each then drops by one. A count never
exceeds 3, since at most three markers of a port are outstanding.


Flush
=====

An APB write of CTRL.flush sends ``flush_start`` to every bank at once. Each bank then goes through
five steps.

1. It stops issuing new requests from its input queue, where they keep waiting.
2. It lets fills, replays and retries run until its miss table is empty.
3. It walks the 256 ways of its 64 sets, one way a step. It reads every valid line with its dirty
   mask, sends the dirty bytes through the eviction buffer and writes the way's tag to zero, which
   invalidates the line. A step waits while the eviction buffer still holds the previous line.
4. It waits until its eviction buffer and read queue are empty and every ``mem_req_credit`` is
   back, so the last beat has left the pins (DR-09).
5. It lowers ``flush_busy`` and resumes.

A ``flush_start`` that arrives during the tag walk after a reset starts the flush when the walk ends.
One that arrives while ``flush_busy`` is high is ignored, because the flush in progress already
covers every line. The core holds a level, ``flush_active``, from the flush command until every bank
has lowered ``flush_busy``, and STATUS.busy is that level synchronized into the APB clock.


APB registers
=============

The register file sits on ``pclk`` (10 ns). Addresses are byte addresses, and the registers are 32
bits wide.

.. list-table:: APB register map
   :header-rows: 1
   :widths: 12 18 10 60

   * - Address
     - Register
     - Access
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4C32_0100.
   * - 0x004
     - CTRL
     - WO
     - Bit 0 flush, bit 1 inject. Reads 0.
   * - 0x008
     - STATUS
     - RO
     - Bit 0 flush busy, bit 1 core in reset.
   * - 0x00C
     - INJECT_BANKS
     - RW
     - Bits 7:0, bit b selects bank b. Reset value 0.
   * - 0x010 + 4b
     - ERR_COUNTb, b = 0 to 7
     - RO, write clears
     - Bits 15:0, the count of residue mismatches in bank b, saturating at 0xFFFF. Any write clears
       it.

Every other address answers ``pslverr`` = 1, and so does a write to ID or STATUS, which changes
nothing. Reads of ID, STATUS, INJECT_BANKS and CTRL, and writes of INJECT_BANKS, answer in the first
access cycle with no wait state.

A CTRL write, an ERR_COUNT read and an ERR_COUNT write are commands to the core clock domain. Each is
a four-phase level handshake through two-flop synchronizers. The APB side raises a request level
with the command's fields held steady, once the previous acknowledge has fallen. The core side
performs the command once and raises its acknowledge, which stays high until the request falls.
``pready`` rises when the acknowledge arrives, and the APB side then drops the request. A level
handshake, unlike a toggle, leaves no false command behind when either side is reset alone (DR-08).
For a flush the core raises ``flush_active`` with its acknowledge and keeps it until every bank has
shown and dropped ``flush_busy``, and never before the request has fallen. The APB side completes a
flush command only once the synchronized ``flush_active`` reads 1, so STATUS.busy reads 1 from the
completion of the write until every bank is done. For an ERR_COUNT read the core copies the count
into a holding register before its acknowledge, and ``prdata`` returns that copy.

The core reset reaches ``pclk`` as a level that ``l2_rst`` holds low from the synchronized
``rst_n`` until the APB side's two-flop synchronizer has shown it back to the core clock, so that
every core reset shows, however short against ``pclk``. STATUS bit 1 is that synchronized level.
While it reads 1, a command answers with ``pslverr`` = 1 in its first access cycle, with no wait
state, and does nothing. A command whose acknowledge has not arrived when it becomes 1 answers
``pslverr`` one ``pclk`` cycle later and drops its request. The core takes commands again only once
the level has risen and the APB side has shown that too, and then only a request that it has seen
low since. So it never performs a command requested before or during its reset. The holding
register of an ERR_COUNT read has no reset, because the APB side can take it up to two ``pclk``
edges after the reset has dropped the acknowledge. A read whose acknowledge arrived first then
returns the count from before the reset.


Reset
=====

The block has two reset domains. ``rst_n`` resets the core clock domain, which holds the ports,
crossbars, banks, links and error counters. ``apb_rst_n`` resets the APB clock domain. Both are
asynchronous, active low, and each is synchronized inside by two flops. Every flop resets
synchronously, because the kit's scan flops have no reset pin, so each clock must run while its
reset is low. ``rst_n`` must stay low for at least 8 ``clk`` cycles, which covers two synchronizer
edges, two distribution edges and the flops' own edge with margin, and ``apb_rst_n`` for at least 4
``pclk`` cycles.

Core reset sequence:

1. ``rst_n`` falls. Every port's ``req_ready`` and ``rsp_valid``, and every link's ``req_valid``
   and ``rsp_ready``, fall in the same instant, because each is ANDed with the raw ``rst_n``. The
   raw reset gates only these pins. The transfers inside take the registered ready or valid and the
   synchronizer's output, so at the two edges before the synchronizer shows the reset, a request or
   fill beat that the pins refuse can still be taken inside, and an answer or link beat can be
   counted as taken. The reset then discards all of them before any bank performs them.
2. Two ``clk`` edges later the synchronized reset is asserted. It passes two more registers to the
   top's logic and to every bank alike, so all flops are in reset from the fifth edge on.
3. ``rst_n`` rises. Four edges later the top and every bank leave reset in the same cycle, so no
   initial credit pulse reaches a bank still in reset.
4. Each bank writes zero to its 64 tag sets, one set a cycle (64 cycles). The tag macros power up
   random, so this walk runs after every reset (DR-06). The dirty macro needs no clearing, because
   every allocation writes its mask afresh.
5. Each bank returns its six request credits, one a cycle.
6. The ports raise ``req_ready`` once every bank's first credit has reached the crossbar, at the
   73rd ``clk`` edge after ``rst_n`` rises, or at the 74th if the synchronizer misses ``rst_n`` at the
   first edge after it rises.

A core reset alone loses every request in flight and the cache contents, dirty bytes included. No
response of a request accepted before the reset ever appears. The error counts return to zero and
injection is disarmed. The APB domain keeps INJECT_BANKS, shows STATUS bit 1 from the fourth
``pclk`` edge after ``rst_n`` falls at the latest, and answers commands with ``pslverr``. STATUS
bit 1 reads 0 again before the ports take requests. The link partners are reset with the core, so
no fill from before the reset arrives after it.

An APB reset alone returns INJECT_BANKS to 0 and drops any command request. ``pready`` is ANDed with
the raw ``apb_rst_n``, so no transfer completes during the reset. The core domain goes on, and a
flush in progress completes. The core sees the request fall and drops its acknowledge, so no command
is repeated. After the reset STATUS.busy is again the synchronized ``flush_active``, so it cannot
stick.

Leaving test mode needs both resets, because shifting leaves every flop with scan data.


Clocks, modes and test
======================

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 14 74

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 943 ps
     - Core. Ports, crossbars, banks, links and error counters.
   * - ``pclk``
     - 10 ns
     - APB register file.
   * - ``tclk``
     - 2.5 ns
     - Test clock. Source of the four shift phases and of capture.
   * - ``sclk0`` to ``sclk3``
     - 10 ns
     - Shift phases, generated from ``tclk`` in ``l2_testclk``.

``clk``, ``pclk`` and ``tclk`` are asynchronous to each other. Every clock has 28 ps of setup
uncertainty and 8 ps of hold uncertainty.

Each partition has one clock pin, ``clk``, driven by a clock mux in the top. Bank b gets ``clk`` in
function and ``sclk`` (b div 2) in test. The top's core flops get ``clk`` or ``sclk0``, and the APB
flops ``pclk`` or ``sclk0``, selected by ``test_mode``.

Modes
-----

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
     - ``clk``, ``pclk``.
   * - shift
     - 1
     - 1
     - ``sclk0`` to ``sclk3``, 100 MHz each, a quarter period apart.
   * - capture
     - 1
     - timed as a port
     - Every flop on ``tclk`` at 400 MHz.

Shift phases
------------

A 2-bit count on raw ``tclk`` drives the four phase gates. The count is held at 0 while
``test_mode`` is 0 or ``scan_en`` is 0, and otherwise counts up. Gate k opens when the count is k or
``scan_en`` is 0. Each gate is a kit ICG with SE tied low, so shift does not force it open. The count
and the gates are in no chain, and scan insertion leaves ``l2_testclk`` alone.

In shift each phase pulses once every four ``tclk`` cycles, so every chain shifts at 100 MHz, and
phase k pulses one ``tclk`` cycle after phase k-1. The tester's supply never sees every flop switch
at once. In capture every gate opens every cycle, and all flops run on ``tclk``.

Holding the count at 0 while ``scan_en`` is 0 is the fix for the second review's case SR-1. Without
it, the count kept running through a capture and the next shift burst could start on any phase.
Every shift burst now starts with ``sclk0``. ``scan_phase`` is the fix for case SR-5. It is a
register on ``tclk`` that is high in the ``tclk`` cycle in which ``sclk0`` pulses, which is when the
count is 0 with ``test_mode`` and ``scan_en`` high. The tester aligns its bursts to it, and it is
high in the first ``tclk`` cycle after ``scan_en`` rises. Its register and the count have no reset,
so the output is ANDed with ``test_mode`` and reads 0 in function.

Functional clock gates are ICGs with SE tied to ``scan_en``, so each is open in shift. While
``scan_en`` is 1 the macros are idle: ``ce_in`` is low on the fakerams and ``wen_in`` and
``ren_in`` are low on the register files. ``scan_en`` reaches them through a register, so no port
path ends at a macro pin.

Scan chains
-----------

There are 32 chains at the ports. Each bank has four segments of equal length. The top cuts its own
flops into 32 equal pieces, all on ``sclk0``. Chain i runs from ``scan_in[i]`` through segment
i mod 4 of bank i div 4, then top piece i, to ``scan_out[i]``.

.. list-table:: Chain order and phases
   :header-rows: 1
   :widths: 16 22 22 40

   * - Chains
     - Bank segment
     - Bank phase
     - Then
   * - 0 to 3
     - ``u_bank0``, segments 0 to 3
     - ``sclk0``
     - Top pieces 0 to 3 on ``sclk0``
   * - 4 to 7
     - ``u_bank1``
     - ``sclk0``
     - Top pieces 4 to 7
   * - 8 to 11
     - ``u_bank2``
     - ``sclk1``
     - Top pieces 8 to 11
   * - 12 to 15
     - ``u_bank3``
     - ``sclk1``
     - Top pieces 12 to 15
   * - 16 to 19
     - ``u_bank4``
     - ``sclk2``
     - Top pieces 16 to 19
   * - 20 to 23
     - ``u_bank5``
     - ``sclk2``
     - Top pieces 20 to 23
   * - 24 to 27
     - ``u_bank6``
     - ``sclk3``
     - Top pieces 24 to 27
   * - 28 to 31
     - ``u_bank7``
     - ``sclk3``
     - Top pieces 28 to 31

Every chain holds one bank segment and one top piece, so all 32 are equal in length. A chain may
pass from a later phase to an earlier one, never back. A flop on an earlier phase that feeds one on a
later phase is overwritten in the same shift cycle, before the later phase samples it. Here every
chain goes from its bank's phase to ``sclk0``, which is the same phase or an earlier one. With the synthesized register counts a chain holds about 1,230 bank flops and 410 top flops,
about 1,640 in all, so one load takes about 16 us at 100 MHz.

In shift, hold is checked across phase edges a quarter period (2.5 ns) apart. Capture cannot observe
logic behind macro outputs, since the macros are idle in shift. That is a coverage cost and not a
fault.


Flop inventory
==============

These counts are derived from the plan, with the widths of the units as they are written. Trial
synthesis compares them with the real counts, and the plan is corrected where a sound design needs
more (DR-11). Both levels have now been synthesized, and the corrected sizes follow the tables.

Bank
----

.. list-table:: Flops of one bank at ``MT_DEPTH`` = 32
   :header-rows: 1
   :widths: 34 40 12

   * - Stage or queue
     - Width x depth
     - Flops
   * - Input queue
     - 123 x 6, with pointers and credit return
     - 750
   * - Tag stage slot
     - request 123, kind, forward, entry, way, fetch, tail
     - 136
   * - Data stage slot
     - the tag stage slot and its tag results (hit, way, victim tag, allocation, follow, park)
     - 182
   * - Atomic stage
     - old word 64, other word 64, dirty mask 64, operand 64, residues 4, opcode, mask, word, port,
       id, set, way and flags 38, the two merge flags among them
     - 298
   * - Result stage
     - response 75, chunk 128, old word 64, old dirty 64, store bytes 64, mismatch flag, write set
       and way 8, hazard fields 41
     - 446
   * - Write stage
     - data 512, dirty mask 64, address 8, enables and flags 8, tag write 31
     - 623
   * - Miss-table flops
     - 51 x 32, with the registered free and replay choices
     - 1,650
   * - Pseudo-LRU
     - 3 x 64
     - 192
   * - Fill buffer
     - 64 x 8, with tag and count
     - 522
   * - Eviction buffer
     - 512 data + 64 mask + 31 line, with the word pointer
     - 611
   * - Memory read queue
     - (31 + 5) x 2
     - 72
   * - Link request register and credits
     - 116, with a credit count
     - 121
   * - Tag walk, flush, release tracking, injection, response credits, macro hold
     - counters and flags
     - 80
   * - **Total**
     -
     - **about 5,650**

At ``MT_DEPTH`` = 16 the miss table holds about 820 flops fewer, so a bank holds about 4,850.
Synthesis of the bank with the atomic stage (commit cb34023) counts 4,932 registers and 23,513 cells
at ``MT_DEPTH`` = 16, and 5,343 registers at 24. The partition's estimate of 22,000 cells stands,
and 16 entries come nearest it.

Top
---

.. list-table:: Flops of the top's own logic
   :header-rows: 1
   :widths: 34 40 12

   * - Stage or queue
     - Width x depth x copies
     - Flops
   * - Pin registers
     - 125 x 8, with the credit counts and ready
     - 1,050
   * - Ingress queues
     - 126 x 4 x 8, with occupancy
     - 4,070
   * - RELEASE state per port
     - outstanding count, banks reached, ids of three RELEASEs, x 8
     - 260
   * - Egress queues
     - 71 x 2 x 8, with occupancy and arbitration state
     - 1,160
   * - Crossbar output registers
     - 124 x 8, with credit counters and arbiter state
     - 1,050
   * - Long-haul request registers
     - 124 x 8, with credit registers
     - 1,000
   * - Response queues
     - 74 x 6 x 8, with pointers and arbiter state
     - 3,650
   * - Release counts
     - 2 x 64, with long-haul and receive ``rel_ack`` registers
     - 260
   * - Link request path
     - (long-haul 116 + queue 115 x 2, with credit return) x 8
     - 2,800
   * - Fill path
     - (pin register 71 + long-haul 71, with the credit count) x 8
     - 1,170
   * - Error counters
     - 16 x 8, with pulse registers
     - 140
   * - APB registers and handshakes
     - registers, request and acknowledge, synchronizers, read holding, request seen low
     - 141
   * - Reset and bank control
     - synchronizers, the held core-reset level and its echo from pclk, two distribution stages for
       each of 21 units and 8 banks, flush, inject and busy registers
     - 83
   * - Test clocks
     - count and ``scan_phase`` (in no chain)
     - 3
   * - **Total**
     -
     - **about 16,900**

That is more than the 11,000 flops that the architecture expected. The response queues account for
most of the difference, and their depth follows from the credit round trip derived below. The link
request queues carry no throughput target, so they hold two entries.

Synthesis of the top with the banks as black boxes counts 37,413 cells and 13,231 registers (commit
2c8994a), against the architecture's estimate of 18,000 cells. The register stages alone cost about
26,500 cells, because in this kit every register that keeps its polarity is two cells, a flop with an
inverted output and an inverter. The design holds no padding and no spare stage, so we correct the
planned size of the top to about 37,400 cells. The table splits the count by unit. The per-unit
figures are estimates: about 3,200 cells that carry no unit's name were assigned to the unit that
they connect to.

The pin registers, the ingress queues of four entries and the egress queues of two entries of
commit e56f4f0 bring the top to 48,592 cells and 16,935 registers at synthesis. That is within
the size limit of 1.5 times 36,000 cells, and we correct the planned size of the top to about
48,600 cells.

.. list-table:: Synthesis of the top by unit, commit 2c8994a
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Cells
     - Registers
   * - Ports (``l2_port`` x 8)
     - 11,155
     - 2,856
   * - Request crossbar (``l2_xbar_req``)
     - 10,170
     - 2,057
   * - Link stages (``l2_link`` x 8)
     - 9,269
     - 3,992
   * - Response crossbar (``l2_xbar_rsp``)
     - 4,965
     - 3,840
   * - Error counters
     - 758
     - 144
   * - Release collection (``l2_release``)
     - 539
     - 200
   * - Core control (``l2_ctrl``)
     - 256
     - 60
   * - APB (``l2_apb``)
     - 214
     - 55
   * - Reset (``l2_rst``)
     - 45
     - 24
   * - Test clocks (``l2_testclk``)
     - 32
     - 3
   * - **Total**
     - **37,413**
     - **13,231**

Block size
----------

A placed bank holds about 26,500 cells: the placement of the bank at commit 2800a0f had 26,562 logic
cells. The block then comes to about 8 x 26,500 + 48,600, about 260,000 placed cells, and we
correct the requirements' estimate of 194,000 to that figure. The difference is the top's, as
above, and the bank's repair and clock cells after placement, which the estimate of 22,000 cells a
partition leaves out.


Floorplan
=========

Die and rows
------------

The die is a 2:1 rectangle, 702.00 x 351.00 um, with its long edge south. Two rows of four
partitions fill it. The south row holds ``u_bank0`` to ``u_bank3`` from west to east, unmirrored. The
north row holds ``u_bank4`` to ``u_bank7``, mirrored about x, so every partition's pin edge faces the
spine between the rows.

.. list-table:: Die, derived
   :header-rows: 1
   :widths: 40 60

   * - Dimension
     - Value
   * - Partition
     - 143.05 x 143.10 um, a core of 2,641 sites by 528 rows (142.61 x 142.56 um)
   * - Width
     - 4 x 143.05 + 46.90 (west strip) + 3 x 11.99 (channels) + 46.94 (east strip) = 702.00 um, twice the height
   * - Height
     - 47.52 (pin-edge strip) + 2 x 143.10 + 11.88 (spine) + 5.40 (north strip) = 351.00 um
   * - Channels between partitions
     - 12 um at most: 11.99 um between columns, 11.88 um for the spine

The spine carries the long haul between the crossbars and the banks, and its registers. The
pin-edge strip along the south edge holds the port and link stages at their pins, the crossbars and
the release collection. The north strip holds the APB, the error counters, the test clocks, the reset
synchronizers and the scan ends. Repeaters and pipeline flops stand only in channels and strips. The
crossbars, the ingress and egress queues and the release collection sit over the port end: the
pin-edge strip under the compute ports' pins and the west strip up to the spine (DR-13). The link
stages sit under the links' pins and in the east strip.

The architecture planned every channel, strip and gap at 12 um or less, on a die near 630 x 315 um.
That floorplan was built (630.72 x 315.36 um, a south strip of 11.88 um) and did not route: the
top's own logic is 37,600 cells, twice the estimate that sized the strips, and global routing left
194,847 tracks of overflow, 16% of the die, at the foot of the channel between ``u_bank0`` and
``u_bank1`` (``runs/solleret_l2/route_global_6b42b92.rst``). The requirements bound the top's
channels at 12 um, and the channels between partitions keep to that. The strips along the die's
edges are wider: the pin-edge strip is 47.52 um, and the west and east strips take the width that
the 2:1 die then leaves, about 46.9 um each. The die grows by 24% in area. Its rows start 2.43 um
above the pin edge, so that the pins' wires turn toward their buffers in a band free of cells. The
runs that set these widths are in ``runs/solleret_l2/floorplan_4ec021e.rst``.

Top wires cross partitions on M7, and on M6 between the partition's straps, so the partition
abstracts show the M6 straps as drawn. An unbuffered 140 um crossing on M7 costs about 20 ps.
Channels carry their own standard-cell grid with M1 rails tied up to the top grid. Channels of 12 um
are under the 14 um below which rows beside a macro get no taps, so the flow places the channel taps
by script.

Pins
----

The south edge carries, from west to east, ``cu0`` to ``cu7`` and then ``mem0`` to ``mem7``, each
port bit-contiguous in the order of its port list, bits LSB first. Its 3,088 pins need about 593 um
at 0.192 um a pin, centred on the 702.00 um edge. The north edge carries the clocks, resets, APB, test
and scan pins, 153 in all. The pin order is committed as a generated list beside this
specification, and the floorplan reads it.

Inside a partition
------------------

The pin edge is the partition's north edge in its own frame. Its pins run from west to east in
groups: requests, responses, control and test, link requests, fills. Requests therefore enter at the
west end and the link leaves at the east end. Every fakeram has all its pins on its west edge, on M4,
or on its east edge when mirrored (MY).

The four data macros and the dirty macro stand in one row along the south edge, away from the spine.
From the west, a 12.96 um channel, data chunks 0 and 1 back to back (R0 and MY), a channel, the dirty
macro (R0), a channel, chunks 2 and 3 back to back, and a 12.96 um channel. The two channels beside
the dirty macro share the width that is left, 17.47 um each. The dirty macro is centred between the
two data pairs because the read-merge-write loop reads and writes all five macros, so the pipeline
sits in the middle of them. Every channel faces the pins of one macro, except the one west of the
dirty macro, which faces two. The read data runs north toward the pipeline.

The north band holds the small macros, 4 um below the pin edge. The four tag macros are stacked at
its west end (MY, pins east), under the request pins. The two miss-table macros are stacked at its
east end (R0, pins west), near the link pins. Logic fills the rest up to the pin edge. No cell is
placed lower than 12 um under the tops of the data macros until legalization is done, because a cell
there is reached only from the north and gets a real wire two macro heights longer than the
placement's estimate. The keep-outs then turn soft, for the hold buffers that the macro inputs need
after the clock tree, so the channels carry the macros' pin wires and those buffers.

Partition area: macros 6,876 um2, taps and the routed bank's cells (3,858 um2 with its clock tree
and hold buffers) need about 20,300 um2 of core at 53% utilization. A core of 142.61 x 142.56 um
(20,331 um2) holds them at 53.06%. The first core, 144.45 um square, left the routed bank at 51.7%.


Power grid and IR drop
======================

Grid
----

Bumps stand on a 50 um pitch over the whole die in a checkerboard: VDD and VSS alternate along
every row and every column, from VDD at the south-west corner. On the 702.00 x 351.00 um die, 14
columns of 7 bumps give 49 VDD and 49 VSS bumps. The top grid uses M8 and M9 for power only. Under
each bump column six M9 straps of 1.96 um at 4.0 um span the 25 um pad, VDD and VSS alternating, and
each bump feeds its own net's three straps under its pad. Every column so carries both nets, and no
point of the die lies more than 25 um of M8 from a column of either net. M8 straps cross them. The
top grid joins every partition's M6 pins through M7, and M7 lands on every partition M6 strap at a
pitch of 12 um or less. The partition grid has M1 rails under M2 rails, M5 straps in pairs of
0.216 um every 2.7 um, and M6 straps in pairs of 0.576 um every 2.7 um, with its pins on M6. Every
fourth M5 pair stands centred under one of the top's M7 pairs, so a landing's current goes straight
down to M5. The tag and miss-table macros, whose current density is 40 to 62 W/mm2, stand centred
under an M7 pair. The M6 pairs take 1.25 um in 2.7 um and leave the rest of
M6 to the top's wires. The kit allows M6 no wider than 0.64 um.

IR budget
---------

The requirement is a static IR drop within 3% per rail at 1.25 times each mode's peak power. Static
drop scales with current, so at peak power the limit is 3% / 1.25 = 2.4%. The drops of the two
levels add, so we split the 2.4%:

.. list-table:: IR budget at peak power, per rail
   :header-rows: 1
   :widths: 40 20 40

   * - Level
     - Budget
     - From, to
   * - Top
     - 2.0%
     - Bump to the partition's M6 strap
   * - Partition
     - 0.4%
     - M7 landing to the cell rails
   * - Sum
     - 2.4%
     - 3% at 1.25 times peak

The top takes most of the budget because the drop is in the bumps' spreading through thin M9, not in
the partition. The partition's own IR run takes its sources at the M7 landings, not along the whole
pin. Both modes get the same split, functional peak and shift peak.

The locked partition limit ``ir_drop_pct`` = 2.4 is the whole block's budget, checked by sign-off on
the partition alone. The plan gives the partition 0.4% of it. The project's own summed-IR script
holds every cell to 2.4%. A cell of the top sees the top's drop. A cell of a partition sees the
top's drop at its partition plus the partition's own drop, so the script adds the top's worst drop
at a partition instance to the partition's worst drop.

Peak power estimate
-------------------

These figures are estimates from the requirements' SRAM figures and the architecture's density, not
from a run.

* Peak density is about 1.2 to 1.5 W/mm2, so on about 0.194 mm2 the block draws about 0.23 to
  0.29 W, a third of it in the SRAMs.
* One bank's macros at full rate draw 4 x 3.0 + 1.8 + 6 x 0.5 = 16.8 mW, so 134 mW for eight banks
  if every macro ran at full rate. In shift the macros draw a tenth of that, 13.4 mW.
* At 0.29 W and 0.7 V, each of about 36 VDD bumps carries about 12 mA.
* The shift peak is the shift simulation's activity with every clock gate open. The grid gets no
  credit for functional clock gating.


Sizes and margins
=================

.. list-table:: Main sizes, derived
   :header-rows: 1
   :widths: 30 16 54

   * - Item
     - Value
     - Derivation
   * - Read-hit latency
     - 9 cycles
     - Edges 0 to 9 above. The limit is 11, so 2 cycles spare.
   * - Request credits per bank
     - 6
     - The crossbar spends a credit at edge 1. The bank pops at edge 4 and its credit register
       pulses at 4, the long-haul credit register at 5, and the counter counts it at 6. The arbiter
       grants on it in the next cycle, so the crossbar output register sends again at edge 7. Six
       cycles from send to send, so six credits keep one request a cycle flowing, and the input
       queue has six entries. A spare long-haul stage would need the depth raised by two.
   * - Response credits per bank
     - 6
     - The bank takes a credit when it issues an answering request at edge 4. A READ answers at
       6, the response queue takes it at 7 and the egress at 8, which frees the place and pulses the
       credit. The bank counts a credit in the cycle in which it arrives. The round trip measured by
       the testbench is 5 cycles for reads and 6 for a chain of same-word atomics, which answer a
       cycle later, so each response queue has six entries. A queue of four held a bank to four
       reads in six cycles (run ``perf`` at commit 2300de0).
   * - Ingress queue
     - 4
     - A request takes a port credit at its accept (edge 0), enters the queue at 1, can be popped
       at 2, and the registered pop returns the credit at 3, which the ready register shows at 4.
       Four cycles from accept to accept, so four credits and four places keep a stream at one a
       cycle.
   * - Egress
     - 2
     - An answer enters only while the egress queue has a free place, as its registers show at the
       cycle's start. With one answer leaving every cycle one place is always free, so two places
       pass one answer a cycle and ``rsp_ready`` needs no path into the crossbar.
   * - Link request credits per link
     - 2
     - A beat's credit comes back five cycles after the beat leaves the pins, so the link queue of
       two entries streams two beats in five cycles. The links carry no throughput target.
   * - Fill credits per bank
     - 8
     - One line of fill beats. The bank returns them after it has written the fill.
   * - Miss-table entries
     - 16
     - 32 planned, 16 to 32 accepted, 16 nearest 22,000 cells in trial synthesis. Throughput does
       not depend on it.
   * - South-edge pins
     - 3,088
     - 8 x 197 + 8 x 189, at 0.192 um each on a 702.00 um edge.
   * - North-edge pins
     - 153
     - 5 clocks and resets, 81 APB, 67 test.
   * - Partition pins
     - 417
     - At 0.34 um each on a 142.61 um edge.
   * - Scan chain length
     - about 1,640 flops
     - A quarter of a bank plus a 32nd of the top, all chains equal.
   * - IR budget
     - 2.0% + 0.4%
     - 3% at 1.25 times peak is 2.4% at peak.
   * - Top cells
     - about 48,600
     - Synthesis with black-box banks, corrected from 18,000.
   * - Placed cells of the block
     - about 260,000
     - 8 x 26,500 + 48,600, corrected from 194,000.

The throughput goals follow. With each port reading its own bank every cycle, each arbiter grants
one request a cycle, each bank issues one read a cycle against six request credits and six
response credits, and each egress passes one response a cycle, so eight reads retire every cycle. Back-to-back
atomics to one word from one port issue one a cycle under rule 4 and write at consecutive edges, so
they retire one a cycle.


Risks
=====

* The atomic path must close in 943 ps at SS. From the data macro's output through the word select,
  the lane and the residue check it missed by 116 ps in the placed
  timing at SS of the bank before this stage was added (25 levels, with 240 ps of the
  macro's clock-to-output and 112 ps of wire to the logic), so the atomic unit now has a stage of its
  own. Its paths start at registers: the forwarding mux, the lane and the result register, and the
  residue check to the registered mismatch flag. No path from a macro output ends at a data or dirty
  macro pin, because those writes are registered. Synthesis with 60 ps of the period held back meets
  every path, the mismatch-flag loop with the least to spare. Placed timing decides whether it
  closes.
* The fakerams need 50 ps of hold at every input, about 1,000 inputs a bank. We clock the macros
  about 45 ps before the flops around them, an offset that shrinks to about half at FF, and budget
  one hold cell a macro input. Otherwise hold buffers pass 10% of cell area.
* The far partitions' links return through the crossbar field to the south edge, so that edge and
  its channels carry about 3,000 pins' worth of bus.
* Both crossbars fan every port out to every bank over the port end of the die. Placed timing of the
  arbitration loops, with their wire lengths, settles DR-13.
* The top's cell count is about twice the architecture's estimate, and the block's about 260,000
  against 194,000, as the flop inventory shows.
* Where WRITEs and atomics to different words alternate, a bank performs two stores in five cycles,
  below the one every second cycle of the requirements. An atomic at t keeps t+1 free and writes at
  t+4, so no slot issued at t+3 may read. A WRITE at t+2 writes at t+5, so no slot issued at t+4 may
  read either, and the next atomic issues at t+5. Streams of WRITEs alone, or of atomics alone in
  any mix of same-word runs, keep one every second cycle. The bench run ``perf`` measures atomic
  streams of same-word pairs (0.571 a cycle) and of runs of 3, 1, 2 and 1 (0.500). No throughput
  goal measures the mix of WRITEs and atomics, and no run has measured it.
