======================
Solleret-L2 interface
======================

This document specifies what a compute unit, a memory link partner, an APB master and a tester see
at the pins of ``solleret_l2``. It is written so that the block can be verified from it alone.
'Solleret-L2 specification' gives the design behind it.

Every compute port and memory link is a valid/ready interface on ``clk``. A transfer happens on a
rising edge of its clock at which both valid and ready are high. A sender holds its valid and
payload steady from the cycle it raises valid until the transfer. The block never makes a ready
depend on the valid of the same cycle, nor a valid on the ready of the same cycle.


Ports
=====

Compute port p
--------------

Each of the eight compute ports, p = 0 to 7, has these pins with the prefix ``cu<p>_``.

.. list-table:: Compute port pins
   :header-rows: 1
   :widths: 20 8 8 64

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - A request is offered.
   * - ``req_ready``
     - out
     - 1
     - The port takes a request on this edge if ``req_valid`` is high. Registered.
   * - ``req_op``
     - in
     - 4
     - Opcode, from the table below.
   * - ``req_addr``
     - in
     - 40
     - Byte address. Bits [2:0] are ignored, since the mask names the bytes.
   * - ``req_data``
     - in
     - 64
     - Write data or atomic operand.
   * - ``req_mask``
     - in
     - 8
     - Byte mask, bit i for byte i of the word.
   * - ``req_id``
     - in
     - 6
     - Returned with the answer. The block never interprets it.
   * - ``rsp_valid``
     - out
     - 1
     - An answer is offered.
   * - ``rsp_ready``
     - in
     - 1
     - The unit takes the answer on this edge if ``rsp_valid`` is high.
   * - ``rsp_data``
     - out
     - 64
     - Answer data. Bytes outside the request's mask are zero.
   * - ``rsp_id``
     - out
     - 6
     - The request's id.
   * - ``rsp_err``
     - out
     - 1
     - The request was illegal, or its atomic failed a residue check. Reads 0 while ``rsp_valid``
       is 0.

The unit may hold ``rsp_ready`` low for as long as it likes, and the block then stops taking
requests once its queues fill. While a port's answer waits at the head of a bank's response queue,
that bank's answers to every other port wait too, and once that bank's queues fill, it takes no
request from any port. A unit that needs to tell its answers apart keeps its ids unique
among its outstanding requests.

Memory link b
-------------

Each of the eight memory links, b = 0 to 7, has these pins with the prefix ``mem<b>_``. Link b
serves bank b, which holds every line whose address bits [8:6] equal b.

.. list-table:: Memory link pins
   :header-rows: 1
   :widths: 20 8 8 64

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``req_valid``
     - out
     - 1
     - A request beat is offered.
   * - ``req_ready``
     - in
     - 1
     - The partner takes the beat on this edge if ``req_valid`` is high.
   * - ``req_write``
     - out
     - 1
     - 1 for a write beat, 0 for a read. Reads 0 while ``req_valid`` is 0.
   * - ``req_addr``
     - out
     - 37
     - Word address, byte address bits [39:3]. A read names its line with bits [2:0] = 0.
   * - ``req_data``
     - out
     - 64
     - Write data. Only the masked bytes carry information.
   * - ``req_mask``
     - out
     - 8
     - Bytes to write, never 0 in a write beat. No meaning in a read.
   * - ``req_tag``
     - out
     - 5
     - Tag of a read, returned with its fill. No meaning in a write.
   * - ``rsp_valid``
     - in
     - 1
     - A fill beat is offered.
   * - ``rsp_ready``
     - out
     - 1
     - The block takes the beat on this edge if ``rsp_valid`` is high. Registered.
   * - ``rsp_data``
     - in
     - 64
     - Fill data, one word a beat.
   * - ``rsp_tag``
     - in
     - 5
     - The tag of the read that this fill answers.
   * - ``rsp_last``
     - in
     - 1
     - High on the eighth beat of a fill.

APB
---

.. list-table:: APB pins
   :header-rows: 1
   :widths: 20 8 8 64

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``apb_psel``
     - in
     - 1
     - Select.
   * - ``apb_penable``
     - in
     - 1
     - Access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - 1 for a write.
   * - ``apb_paddr``
     - in
     - 12
     - Byte address.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid in the cycle in which ``apb_pready`` is high.
   * - ``apb_pready``
     - out
     - 1
     - The transfer completes in this cycle.
   * - ``apb_pslverr``
     - out
     - 1
     - The transfer failed, valid with ``apb_pready``.

Clocks, resets and test
-----------------------

.. list-table:: Clock, reset and test pins
   :header-rows: 1
   :widths: 20 8 8 64

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 943 ps.
   * - ``rst_n``
     - in
     - 1
     - Core reset, asynchronous, active low.
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, asynchronous, active low.
   * - ``tclk``
     - in
     - 1
     - Test clock, 2.5 ns, asynchronous to both.
   * - ``test_mode``
     - in
     - 1
     - 0 in function, 1 in shift and capture.
   * - ``scan_en``
     - in
     - 1
     - 1 to shift, 0 to capture. Held at 0 in function.
   * - ``scan_in``
     - in
     - 32
     - Chain inputs.
   * - ``scan_out``
     - out
     - 32
     - Chain outputs.
   * - ``scan_phase``
     - out
     - 1
     - High in the ``tclk`` cycle in which the first shift phase pulses. Reads 0 while
       ``test_mode`` is 0.


Requests and answers
====================

Opcodes
-------

.. list-table:: Opcodes and their outcome
   :header-rows: 1
   :widths: 10 6 16 14 54

   * - Opcode
     - Code
     - Legal masks
     - Answer
     - Outcome
   * - READ
     - 0
     - any but 0
     - yes
     - ``rsp_data`` holds the masked bytes of the word and zero elsewhere.
   * - WRITE
     - 1
     - any but 0
     - none
     - The masked bytes are written. WRITE is posted.
   * - ADD
     - 2
     - 0x0F, 0xF0, 0xFF
     - yes
     - Each masked lane becomes a + b modulo 2^32.
   * - SMIN
     - 3
     - 0x0F, 0xF0, 0xFF
     - yes
     - Each masked lane becomes the signed minimum of a and b.
   * - SMAX
     - 4
     - 0x0F, 0xF0, 0xFF
     - yes
     - Signed maximum.
   * - UMIN
     - 5
     - 0x0F, 0xF0, 0xFF
     - yes
     - Unsigned minimum.
   * - UMAX
     - 6
     - 0x0F, 0xF0, 0xFF
     - yes
     - Unsigned maximum.
   * - AND
     - 7
     - 0x0F, 0xF0, 0xFF
     - yes
     - a AND b.
   * - OR
     - 8
     - 0x0F, 0xF0, 0xFF
     - yes
     - a OR b.
   * - XOR
     - 9
     - 0x0F, 0xF0, 0xFF
     - yes
     - a XOR b.
   * - XCHG
     - 10
     - 0x0F, 0xF0, 0xFF
     - yes
     - The lane becomes b.
   * - CAS
     - 11
     - 0x0F, 0xF0
     - yes
     - If the lane equals ``req_data[31:0]``, it becomes ``req_data[63:32]``, else it is unchanged.
   * - RELEASE
     - 12
     - any
     - yes
     - ``rsp_data`` = 0, once every bank has performed all of this port's earlier WRITEs and atomics.
       Address, data and mask are ignored.
   * - none
     - 13 to 15
     - none
     - error
     - Illegal.

For atomics, lane 0 is bytes 0 to 3 and lane 1 bytes 4 to 7. a is the lane's old value. b is
``req_data[31:0]`` for lane 0 and ``req_data[63:32]`` for lane 1, except in CAS. Every atomic answers
the old value of its masked lanes, with the other lane zero. A CAS answers the old lane whether or
not it swapped.

Errors
------

An illegal request is answered by the port with ``rsp_err`` = 1, ``rsp_data`` = 0 and its id, and it
changes nothing. Illegal are opcodes 13 to 15, an atomic with a mask other than 0x0F, 0xF0 or 0xFF,
CAS with mask 0xFF, and a READ or WRITE with mask 0. A WRITE with mask 0 is the one WRITE that
answers.

An atomic that fails its residue check answers ``rsp_err`` = 1 with the old value of its masked
lanes, as usual. Its word and the line's dirty state are unchanged, and ERR_COUNTb of its bank
rises by one. Without injection or a hardware fault no atomic fails.

Latency and throughput
----------------------

Latency counts clock edges from the edge that transfers a request to the edge after which its
answer is on the pins. A read hit without contention has a latency of 9 cycles, against a limit of
11. A bench that samples at rising edges sees the request transfer at edge E and ``rsp_valid`` first
high at edge E + 10, and reports E + 10 - E - 1 = 9.

With every port reading its own bank every cycle, all hits and ``rsp_ready`` high, eight answers
transfer every cycle in steady state, a figure of 8.00 reads per cycle over any window of 500 cycles
or more after warm-up. Back-to-back atomics to one word from one port, all hits, answer one a cycle
in steady state, a figure of 1.00. A bank takes one WRITE every second cycle. It takes atomics at
one every second cycle or faster, whatever their mix of same-word runs: a chain of atomics to one
word goes one a cycle, and atomics in same-word pairs (words 0, 0, 1, 1, ... of one line) four in
seven cycles, a figure of 0.57.


Memory links
============

The block sends three kinds of beat on link b.

.. list-table:: Link request beats
   :header-rows: 1
   :widths: 16 14 70

   * - Beat
     - ``req_write``
     - Contents
   * - Read
     - 0
     - The line's address with word 0, and a tag. One beat reads the whole line.
   * - Write
     - 1
     - One word's address, its data and a non-zero mask. A write-back of a line is one beat for each
       word that holds dirty bytes, in word order, each masking only the dirty bytes.
   * - None
     - none
     - Writes get no response.

A read is answered by a fill of 8 beats, in word order 0 to 7, each carrying the read's tag, with
``rsp_last`` on the eighth. Fills of different reads may return in any order, but the beats of one
fill are never interleaved with those of another. The partner may pause between beats. The block
never has two reads with the same tag outstanding on a link, and at most ``MT_DEPTH`` (16) reads
outstanding.

The block takes fill beats whether or not its request beats are taken, so a partner may hold
``req_ready`` low until its fill beats are taken. A partner that serves in order with finite buffers
does so when it refuses write beats while one of its fill beats waits, and every read is still
answered.

The link partner must perform a link's requests in the order it accepts them, so that a read returns
every byte of the earlier writes accepted on that link. The block relies on this order. It sends a
write-back of a line before any later read of the same line, and the read must see the write-back
(DR-05). The partner must also be reset with the block, so that no fill from before a core reset
arrives after it.

The block writes only bytes that a compute unit wrote. A line that is never written is never written
back.


APB
===

The APB port follows the AMBA APB protocol with ``pready`` and ``pslverr``. A transfer has a setup
cycle (``psel`` high, ``penable`` low) and one or more access cycles (both high), and completes in
the access cycle in which ``pready`` is high. ``prdata`` and ``pslverr`` are valid in that cycle.

.. list-table:: APB accesses
   :header-rows: 1
   :widths: 14 16 10 14 46

   * - Address
     - Register
     - Access
     - Wait states
     - Effect and read value
   * - 0x000
     - ID
     - read
     - none
     - 0x4C32_0100.
   * - 0x000
     - ID
     - write
     - none
     - ``pslverr`` = 1, no effect.
   * - 0x004
     - CTRL
     - read
     - none
     - Reads 0.
   * - 0x004
     - CTRL
     - write
     - command
     - Bit 0 starts a flush of every bank. Bit 1 arms injection in the banks that INJECT_BANKS
       selects. Both may be set together. Other bits are ignored.
   * - 0x008
     - STATUS
     - read
     - none
     - Bit 0 flush busy, bit 1 core in reset, other bits 0.
   * - 0x008
     - STATUS
     - write
     - none
     - ``pslverr`` = 1, no effect.
   * - 0x00C
     - INJECT_BANKS
     - read, write
     - none
     - Bits 7:0, bit b selects bank b. Other bits read 0. Reset value 0.
   * - 0x010 + 4b
     - ERR_COUNTb
     - read
     - command
     - Bits 15:0 hold bank b's residue-mismatch count, saturating at 0xFFFF. Other bits read 0.
   * - 0x010 + 4b
     - ERR_COUNTb
     - write
     - command
     - Clears the count, whatever the data.
   * - any other
     - none
     - read, write
     - none
     - ``pslverr`` = 1, ``prdata`` = 0, no effect. This includes every address with bits [1:0]
       not 0.

An access without wait states completes in its first access cycle. A command crosses into the core
clock by a four-phase handshake and holds ``pready`` low until the core has performed it and its
acknowledge has come back, about four ``pclk`` cycles. A command that follows at once waits, also
with ``pready`` low, until the previous acknowledge has fallen. If STATUS bit 1 reads 1 when a
command starts, the command answers with ``pslverr`` = 1 in its first access cycle, with no wait
state, and does nothing. A command that waits for its acknowledge when the core enters reset
answers with ``pslverr`` = 1 by the fifth ``pclk`` edge after ``rst_n`` falls, unless its
acknowledge arrives first ('Where requests meet', 'APB command and core reset').

STATUS bit 0 reads 1 from the completion of a CTRL write that starts a flush until every bank has
finished. A flush command completes only once STATUS bit 0 reads 1. STATUS bit 1 reads 1 while the
core clock domain is in reset, as the APB side sees it. It shows every core reset, however short,
in every access whose setup edge is the fourth ``pclk`` edge after ``rst_n`` falls or later, and
it reads 0 again before any ``req_ready`` rises after the reset.


Test
====

With ``test_mode`` = 1 and ``scan_en`` = 1 the block shifts. Four shift phases run from ``tclk``,
each pulsing once every four ``tclk`` cycles, in the order 0, 1, 2, 3. The first phase pulse after
``scan_en`` rises is always phase 0, including after a capture. ``scan_phase`` is high in the
``tclk`` cycle in which phase 0 pulses, so it is high in the first ``tclk`` cycle after ``scan_en``
rises and every fourth cycle after that. It reads 0 while ``test_mode`` is 0. With ``scan_en`` = 0
and ``test_mode`` = 1, every flop captures on every ``tclk`` edge.

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Its first flops shift on phase i div 8 and its
last on phase 0. All 32 chains have the same length. The macros are idle while ``scan_en`` is 1.

Leaving test mode needs both resets.


Resets
======

When ``rst_n`` falls, every ``cu<p>_req_ready``, ``cu<p>_rsp_valid``, ``mem<b>_req_valid`` and
``mem<b>_rsp_ready`` falls in the same instant. They stay low while the core is in reset. After
``rst_n`` rises, each bank clears its tags, which takes 64 cycles, and every ``req_ready`` rises
once every bank is ready, at the 73rd ``clk`` edge after ``rst_n`` rises. Since ``rst_n`` is
asynchronous, an edge that comes too soon after it rises may not yet see it, so every ``req_ready``
rises at the 73rd or the 74th edge. A request offered in the first cycle
in which ``req_ready`` is high is taken and answered normally. No answer to a request taken before
the reset ever appears.

At the first two ``clk`` edges after ``rst_n`` falls, a request or fill beat that the pins refused
may still have been taken inside, and an answer or link beat that the pins no longer showed may
have been counted as taken. The reset discards all of them before any bank performs them, so none
has an effect that a unit or a link partner can see. A unit offers such a request again after the
reset.

When ``apb_rst_n`` falls, ``apb_pready`` falls in the same instant, and it stays low until the APB
domain has left reset two ``pclk`` edges after ``apb_rst_n`` rises. A transfer started in the first
cycle after ``apb_rst_n`` rises completes normally, with wait states until then.

A core reset alone clears the cache, dirty bytes included, the error counts and any armed
injection. An APB reset alone clears INJECT_BANKS and abandons a command in progress. Either domain
may be reset while the other runs.


Where requests meet
===================

The table gives the outcome wherever requests can meet on one address or one resource. Where the
order is free, every order listed is correct and a bench must accept each.

.. list-table:: Outcomes when requests meet
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - One port, one line
     - Performed in the order accepted. Answers to the port's READs and atomics on that line return
       in request order. A READ returns, for each byte, the value of the port's latest earlier WRITE
       or atomic to it, unless another port wrote it in between.
   * - One port, different lines
     - Performed and answered in any order.
   * - Different ports, one word
     - The bank performs them in one serial order, free between ports. Each atomic is applied exactly
       once and answers the value that the one before it in that order left. A READ returns the word
       as that order leaves it, never part of one WRITE. Example: ports 0 and 1 each ADD 1 to a word
       holding 5. The word ends at 7, and the two answers are 5 and 6, either way round.
   * - Different ports, one line, different words
     - Independent. Any order.
   * - RELEASE
     - Answers once every bank has performed all WRITEs and atomics that the port sent before it,
       so any READ sent by any port after the answer sees them. Answers to the port's earlier READs
       and atomics may come before or after the RELEASE answer. A port's RELEASEs answer in order.
       Later requests of the port are not held back by an outstanding RELEASE, but a fourth RELEASE
       waits at the port until one of three outstanding answers, and the port's later requests wait
       behind it.
   * - Flush with traffic
     - Requests taken during a flush wait and are performed after it. None is lost. A WRITE taken
       before the CTRL write may be performed before or after the flush. To put every write in
       memory, send RELEASE from every port, wait for every answer, then flush. When STATUS bit 0
       falls, memory then holds every written byte and no line is valid. A RELEASE sent during a
       flush answers after it.
   * - Flush during a flush
     - The second CTRL write completes as a command and the flush in progress covers it. STATUS bit
       0 stays 1 until every bank is done.
   * - Flush with a stalled link
     - STATUS bit 0 stays 1 until the last write-back beat has transferred at the pins (DR-09).
   * - APB command and core reset
     - A command that starts while STATUS bit 1 reads 1 answers ``pslverr`` in its first access
       cycle and does nothing. A command whose acknowledge reaches the APB side before STATUS bit 1
       reads 1 completes without ``pslverr`` by the fourth ``pclk`` edge after ``rst_n`` falls, and
       the reset clears its effect. An ERR_COUNT read then returns the count from before the reset.
       Every other command in progress when ``rst_n`` falls, or started after that and before
       STATUS bit 1 reads 1, answers ``pslverr`` by the fifth ``pclk`` edge after ``rst_n`` falls.
       Whether the core performed it before the reset is free, and the reset clears any effect. No
       command takes effect after the reset ends.
   * - APB command and APB reset
     - The transfer does not complete. The command is performed once or not at all, never twice. A
       flush that the core has started completes, and STATUS bit 0 shows it after the reset.
   * - Core reset during a flush
     - The flush stops, the cache is cleared with its dirty bytes, and STATUS bit 0 reads 0 after
       the reset.
   * - Injection with traffic
     - Each armed bank makes the next atomic that it performs fail, whichever port sent it. Which
       atomic that is, when several race, is free, but exactly one fails for each arm, if an atomic
       reaches that bank before a core reset. An atomic already inside the bank when the arm arrives
       may or may not be the one. Banks not selected are unaffected. A second arm before the first
       is used does not stack.
   * - Error and ERR_COUNT read
     - The read returns the count from before or after a mismatch that races it.
   * - Error and ERR_COUNT clear
     - A mismatch that races a clear is either counted and then cleared, or counted after it.
   * - Illegal request among others
     - Its error answer may overtake the answers to the port's earlier requests.
   * - Write-back and a later read of one line on a link
     - The write-back beats leave first, and the partner performs them first.
