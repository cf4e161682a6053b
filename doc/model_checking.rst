Model checking of the bank protocol
===================================

The ordering and replay rules of the bank were model-checked with rumur before the
bank RTL was trusted. We wrote two small Murphi models at the smallest size at which
requests collide. ``l2_protocol.m`` is the message-level model: two ports, one bank,
the crossbar credits, RELEASE markers and ``rel_ack`` collection, and the link partner.
``l2_bank_pipe.m`` is the bank pipeline from edge 3 to edge 6 of 'Solleret-L2
architecture', section 'Pipeline of a read hit', cycle by cycle, with its tag, dirty,
data and miss tables. Both live in ``model/murphi/``. ``make model`` generates each
verifier with rumur, compiles its C with ``-O2 -mcx16`` and runs it at 4 threads with a
limit of 300 s. A time-out, a missing summary or any error fails the target. It runs
outside CI.

Every rule of the plan that the models needed is a constant in the model. ``make model``
runs each model with every rule on, where it must find no error, and then with each rule
off, where it must reproduce that rule's counterexample. So each rule is shown to be
needed, and each check is seen to fail on a bad design.

What the models check
---------------------

Both models check the same properties.

Ownership
   One line sits in at most one way. A way waiting for a fill is pending. A pending way is
   never chosen as a victim (an assertion at every eviction).

Data
   A data byte is abstracted to one bit that says whether the copy holds the latest write
   to that byte. Every copy carries the bit: a way, memory, a queued write-back, a fill in
   flight and a pipeline register. A write sets the bit in its own copy and clears it in
   every other copy. A read, and the old value of an atomic, must return copies with the
   bit set. Dirty or filled bytes in a way must be latest, and every other byte must be
   latest in memory once the queued write-backs are performed. Together with the order
   check below, this means every read returns the latest write from its own port to those
   bytes, or a later one, and memory after write-back holds every written byte.

Order
   A request performs only when no older request from its port to its line is still
   unperformed (reads perform at the data read, stores and atomics at the table write).
   The link partner performs link requests in the order it accepted them, unless that
   rule is switched off. A RELEASE answers only when no earlier WRITE or atomic of its
   port is unperformed, and a ``rel_ack`` without an outstanding RELEASE is an error.

Deadlock
   rumur's deadlock check (stuttering: a state whose every transition leads back to
   itself) runs on every check. Where it fits in five minutes, a liveness property asks
   that from every reachable state a state with nothing outstanding is reachable. rumur
   checks liveness as "a good state is reachable", without fairness, so it finds a
   deadlock that no schedule escapes but not a livelock that some schedule escapes.

A message that a state does not expect stops the run: a fill that no way waits for, a
second fill for one way, a miss-table write with no free entry, a ``rel_ack`` count above
three, and an answer to a port slot with nothing outstanding.

Message-level model
-------------------

The bank is one set with two ways and two line addresses, each line one word of two
bytes. Each port has two outstanding requests at most, RELEASE included. The bank input
queue holds two requests and is credited to the crossbar. The miss table has two
entries. The link holds two accepted requests. Requests are READ (mask 0x01 or 0xFF),
WRITE (mask 0x01 or 0x02), one atomic kind on the whole word, and RELEASE. Ports, lines,
miss-table entries and port slots are scalarsets, so rumur folds their permutations.

One bank step is atomic. The bank takes a fill, replays the oldest entry of a line, or
takes a new request from its input queue. Fills and replays go first. A lookup ends in
one of five ways:

- the line has waiting entries: the request takes an entry behind them;
- hit: a WRITE to a valid line, or a READ or atomic whose bytes are filled or dirty;
- the line is valid but the bytes are neither filled nor dirty: one memory read, the
  line becomes pending, and the request takes an entry;
- miss with a victim: the victim's dirty bytes go to the link, and the line is
  allocated. A WRITE is performed at once without a fill. A READ or atomic starts a
  memory read and takes an entry;
- miss with no victim (every way pending): the request parks in an entry without a
  memory read, and retries once a way of the set is not pending.

A fill merges under the dirty mask. A line stays pending until its last entry has
replayed. The victim is the lowest invalid way, or else any way that is not pending, so
that every replacement order is covered.

A RELEASE marker counts, in each miss-table entry of its port, the markers that arrived
after that entry. The bank pulses ``rel_ack`` for the oldest marker once no entry of
that port predates it. The port answers its oldest RELEASE on a non-zero count.

``make model`` also runs this model with one way, where misses evict dirty lines and find
no free way. With three lines and two ways an exploratory run had reached 10.9 million
states, still growing, when it was stopped at 240 s. The model was therefore cut down to
the two sizes below.

Pipeline model
--------------

The pipeline model has one clock rule. Each cycle the crossbar may send one request, a
fill may arrive for a way that waits for one while the fill buffer is empty, and a miss
in stage 4 picks one of its allowed victims. The stages follow the architecture:

- stage 3, bank input register. A replay takes the slot first, then a complete fill,
  then the head of the input queue. A fill waits in the fill buffer, which holds one,
  and a replay goes ahead of it only in the cycle in which it arrives. That is the RTL's
  order: its replay is staged a cycle ahead, and none is staged while a complete fill
  waits;
- stage 4, tag result. The hit is decided against the tags and against every older
  request in stages 5 and 6. A request to a line that an older request sends to the
  miss table, or that has waiting entries, follows it into the table. A miss picks its
  victim here;
- stage 5, data and dirty read. A READ or atomic on an unfilled line whose dirty mask
  does not cover its bytes turns into a miss here. An atomic directly behind an atomic
  to the same word that hit takes that atomic's result;
- stage 6, writes of tag, dirty mask, data and miss table, at the edge.

The data macro has no write mask, so after a store or atomic stage 3 stays empty for a
cycle. The only exception is an atomic behind an atomic to the same word, which needs no
read. The link partner performs in order at once. A memory read copies memory as it is
then, and its fill arrives at any later cycle.

The bank returns a credit only while its free miss-table entries outnumber the requests
between the crossbar and the miss table. That count covers the input queue, the new
requests in stages 3 to 6, the credits that the crossbar holds, a credit pulse in
flight and a request in the long-haul register.

Results
-------

The figures come from ``make model`` on commit 1a26c42 (logs in ``build/model/``). The
protocol rows are unchanged from the run on commit 0a02939. Wall times are for 3 threads
(``MODEL_THREADS=3``) on the shared 15-core machine.

.. list-table::
   :header-rows: 1

   * - Check
     - Size
     - Liveness
     - States
     - Rules fired
     - Time
     - Result
   * - protocol_2way
     - 2 ports, 2 ways, 2 lines, 2 entries
     - yes
     - 601,971
     - 1,952,405
     - 31 s
     - no error
   * - protocol_1way
     - 2 ports, 1 way, 2 lines, 2 entries
     - yes
     - 257,666
     - 944,345
     - 14 s
     - no error
   * - pipe_2line
     - 1 port, 2 ways, 2 lines, 2 entries
     - yes
     - 420,537
     - 617,807
     - 32 s
     - no error
   * - pipe_3line
     - 1 port, 2 ways, 3 lines, 2 entries
     - no
     - 2,554,676
     - 3,814,106
     - 65 s
     - no error

The liveness pass of pipe_3line did not finish in 300 s, so that size runs with the
deadlock check only. Its liveness is unchecked.

Counterexamples and the rules they led to
-----------------------------------------

Each rule below was switched off in ``make model``, and the run reproduced the
counterexample. With the rule on, the runs in the table above find no error. Model cycles
count clock edges at the crossbar. A request sent at cycle n reaches stage 3 at cycle
n + 2. Lines A, B and C map to one set of one bank.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule switched off
     - Counterexample
     - Rule it led to
   * - pipe_victim_off
     - ``RULE_VICTIM_EXCLUSION``
     - Empty set. READ A at cycle 4, READ B at cycle 5. Both miss, and the tags show
       both ways invalid, so both choose way 0. B evicts A's way while A waits for its
       fill: "a pending way was chosen as victim".
     - A miss never chooses a way that an older request in stages 5 or 6 hits, fetches
       for or allocates. If every way is excluded or pending, it parks in the miss table
       without a memory read.
   * - pipe_followers_off, pipe_stores_off
     - ``RULE_WRITE_FOLLOWERS_REPLAY``
     - WRITE A byte 0 at cycle 3 (miss, allocates without a fill), WRITE A byte 0 at
       cycle 5, WRITE A at cycle 11. The second store follows the allocating store into
       the miss table and waits for a fill that never comes. Later stores wait behind
       it, and the bank deadlocks. The same happens with READ A byte 0 as the second
       request.
     - An entry that follows a write allocation replays as soon as the allocating write
       has updated tag and dirty mask. The general form is that the oldest entry of a
       line replays whenever the line is in the tags and no fill is outstanding for it.
   * - pipe_credit_off
     - ``RULE_CREDIT_COUNTS_OUTSTANDING``
     - READ A at cycle 3 misses and takes one of two entries. The bank counts only the
       requests inside it, so it keeps returning credits while the crossbar still holds
       one. READ A at cycles 6 and 7 both follow the miss, so the second finds no entry:
       "miss table overflow".
     - Credits held by the crossbar, credit pulses in flight and requests on the long
       haul count against the free entries, as well as the queue and pipeline.
   * - protocol_credit_off
     - ``RULE_CREDIT_COUNTS_OUTSTANDING``
     - Port 0 READ A (miss, one entry of two). Port 1 READ A and port 0 READ A are sent
       on credits that were returned while one entry was free. The second one overflows
       the miss table.
     - As above.
   * - pipe_hit_victim_off
     - ``RULE_NO_HIT_ON_VICTIM``
     - WRITE A at cycle 3 and WRITE B at cycle 5 fill both ways. READ C at cycle 11
       misses and chooses A's way. READ A at cycle 13 reads the tags while C's
       allocation is in stage 6, sees A and hits. At the same edge the way becomes C:
       "hit on a way that lost its line". A store in A's place would write into C.
     - A tag hit on a way that an older request in stages 5 or 6 allocates does not
       count. The request parks in the miss table and retries.
   * - protocol_link_off
     - ``RULE_LINK_IN_ORDER``
     - One way. Port 0 WRITE A byte 0 allocates A. Port 1 READ B evicts A, which queues
       a write-back of byte 0. Port 0 WRITE A byte 1 allocates A again without a fill.
       Port 1 READ A byte 0 misses and sends a memory read of A behind the write-back.
       The link partner performs the read first, so the fill brings stale byte 0:
       "cached bytes hold the latest write".
     - The link partner performs a link's requests in the order it accepts them. This
       is an integration requirement, and the bench's memory model must enforce it.

The first three rows are the known cases from the review of the plan: two misses close
together in one set allocating one way, streaming stores to a newly write-allocated
line, and a miss-table overflow from outstanding credits. ``RULE_NO_HIT_ON_VICTIM`` is
new. The pipeline model found it at three lines, and the plan does not state it.

Decisions taken for the models
------------------------------

- A parked entry retries as soon as a way of its set is not pending. It does not wait
  for the moment a line of the set finishes its replays. That moment can fall between
  the stage-4 decision to park and the stage-6 write of the entry, and the wake-up would
  then be lost. We reached this by reasoning, and no model run shows it.
- The victim exclusion covers ways that older pipeline requests hit, fetch for or
  allocate. A READ that hits at stage 4 and misses at stage 5 still holds its way.
- A replay compares only with older replays in the pipeline. Every new request in the
  pipeline is younger than every miss-table entry.
- A forwarded atomic takes the word that the atomic ahead writes at the same edge.
- In the pipeline model a fill takes the stage-3 slot, and its merge is written at that
  edge.

What the models leave out
-------------------------

- The size: 4 ways, 64 sets, 8 words a line, 32 miss-table entries, 8 ports and 8 banks
  are not modelled. Same word and same line are one thing in both models.
- The pipeline model has one port. Order between ports and RELEASE are checked only in
  the message-level model.
- RELEASE collection over eight banks. The message-level model has one bank, so a port's
  count needs only that bank's pulse.
- The pipeline model replays one entry of a line at a time. Back-to-back replays of one
  line are not checked.
- One atomic kind, with no residue check, error injection or failed-check forwarding
  ('Solleret-L2 design review', finding DR-07). The store between two atomics of
  finding DR-02 is not exercised against the old rule: the model forwards only from one
  stage ahead, as planned, and has no switch for the old rule.
- Flush, reset and the tag-reset walk, the response crossbar and egress, and link
  back-pressure beyond two accepted requests. The model's link partner takes every beat
  at once, so a partner that refuses write beats while one of its fill beats waits is
  not modelled. The bench run ``lines`` covers that case in every bank.
- ``RULE_PENDING_UNTIL_LAST_REPLAY`` in the message-level model gives no counterexample
  when switched off. Replays go ahead of new requests in one atomic step there, and the
  liveness check cannot see a livelock that some schedule escapes. The livelock of
  'Solleret-L2 design review', finding DR-03, is therefore not reproduced here.
- The message-level model with three lines and two ways ran past five minutes and was
  cut down to the two sizes above.
