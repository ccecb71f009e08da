Protocol models of the cache bank and fill port
===============================================

The cache bank's miss, fill and replay rules and the fill engine's ordering are checked in two
Murphi models under Rumur. The message model runs the whole path from walker to AXI slave and
back at the level of messages, with a core reset. The cycle model runs one bank as built, clock
by clock, signal for signal with the bank RTL. Both run with ``make model``
(``model/protocol/run.sh``), outside CI, on the Debian package ``rumur``. The verifiers are
compiled with ``-O2 -mcx16``, run on two threads and fail if a check takes more than five
minutes.

The models were first written ahead of the bank RTL, and the RTL was then built differently: a
request queue in front of a lookup that stalls, and a waiting table that holds misses only. We
kept the bank as built, rewrote the specification's bank section to match it, and replaced the
cycle model with one of the built bank.

Properties
----------

Both models check the same things:

* Ownership. Every request is held in exactly one place (crossbar register, input register,
  request queue, lookup stage, waiting table, response buffer or output register) from its
  grant to its last beat.
* Data. Each request gets exactly one two-beat response, beat 0 then beat 1, and both beats
  carry its own line or the error bit. Error beats are allowed only after a failed fill of that
  line. Data is modelled as the line's identity and, in the message model, the version of the
  line in memory, so a replaced line, a mix of two lines or data from before an image reload is
  an error.
* Order. A message that its receiver does not expect is an error: a response beat for a request
  that is not waiting, a fill beat for a bank with no read outstanding, beat 1 without beat 0,
  read data on an AXI ID with no read outstanding.
* Capacity. A push into a full request queue, response buffer or waiting table is an error.
* Deadlock. From every reachable state there is a path on which each waiting request is
  answered (a Rumur liveness property per request), and the default deadlock check is on.
  Neither rules out starvation under an unfair schedule.

The cycle model adds two invariants: a replay in the lookup stage owns its entry, and an entry
waits for a fill only while a miss is outstanding.

Cycle model
-----------

``pipeline.m`` is one bank, one index and its two lines, clocked once per rule. It holds:

* the crossbar's register of ``breq_ready`` and two registers on the way to the bank, so four
  requests can be in flight when ``breq_ready`` falls;
* the bank input register, the request queue of eight and ``breq_ready``;
* lookup stage 1, the one-line response buffer, the output register and beat 1's hold;
* the waiting table of four entries with its replay, error and waiting-for-the-miss bits;
* the miss state (idle, pending, sent), the beat-0 buffer, and the tag, valid bit and both data
  halves of the index.

Each clock the environment may grant a request while the crossbar's copy of ``breq_ready`` is
high, drive the registered ``brsp_ready``, and deliver the next fill beat with or without an
error, any number of cycles after the miss is sent. The decisions of a cycle are taken on the
state at the clock edge, as in the RTL, and the registers are then updated in RTL order. Five
request tags are enough to fill the table with a fifth request queued behind it.

.. list-table::
   :header-rows: 1

   * - RTL rule
     - In the model
   * - ``breq_ready`` while at most three requests are queued after the cycle's own
     - ``ready := qcount <= READY_MAX`` after the queue update
   * - lookup only with stage 1 and the response buffer empty, not in a write cycle
     - ``lookupOpen``
   * - replays first, a new request only while an entry is free
     - ``issueReplay``, ``issueNew``
   * - miss created by a park while no miss is outstanding and no write
     - ``miss := PENDING`` in stage 1
   * - miss sent only while no replay is marked
     - ``missSend``
   * - write at beat 1, marking every valid entry including one parked in that cycle
     - the fill section of ``Cycle``
   * - error beats for entries that waited for the failed line
     - ``forMiss`` and ``err``

Cuts and what they leave out:

* ``miss_ready`` is tied high. The fill engine holds it high outside reset, and with it free
  the model took 251,201 states and 255 s, too close to the limit.
* The RTL replays the lowest marked entry. The model lets any marked entry go first, which
  covers it.
* Fill beats may come one cycle after the miss is sent, which is shorter than the real path.
* The core reset and the index sweep are left to the message model, and the response crossbar
  and the AXI port are not modelled. Beats are checked as they leave the bank.
* With five tags at most four requests are ever queued, because a fifth must hold the lookup
  (in the response buffer or a full table). The queue's depth against the ready rule is
  therefore checked by the bank testbench, not here.

Message model
-------------

``messages.m`` has two walkers with two request slots each, two banks, and two lines on each
bank that share the bank's one index. There is one AXI port whose slave returns the bursts of
different IDs in any order and may fail one beat in a run. One core reset alone can happen at
any point, with bursts outstanding, and the host may load a new image while the core is held in
reset.

The bank follows the built rules at message level. A lookup happens only while the bank holds
no response and no replay is marked, so a hit is always answered at once and never parked. The
first miss while none is outstanding becomes the miss, and the fill engine takes it only when
no replay of the last fill is left. Beat 0 is buffered, the write at beat 1 marks every waiting
request for replay, and a failed write marks the requests for its line to be answered with
error beats. Which marked request replays next is left free.

We changed three rules of the earlier version, because it contradicted the built bank. It
parked a hit for replay when the response register was busy, it let a new request pass the
lookup while replays were marked, and it held a new miss back by not creating it until the
replays ended, where the bank creates it at once and holds only the send.

It leaves out:

* the crossbar's trip, the request queue and its ready rule. A request is looked up when it
  leaves the walker, which loses no behaviour because nothing else sees it on the way.
* timing and the size of the waiting table, which has one entry per walker slot. The bank
  holds one response, where the built bank holds one in its buffer and one leaving.
* a ``cfg_clk`` reset, which clears the fill port's slice with everything else.
* more than one fill error and one core reset in a run.

A core reset empties every slot, so the liveness property holds trivially before the reset.
No second reset can follow, and the states reached after it include the starting state, so the
check still covers every state reachable without a reset.

Findings and decisions
----------------------

Both models pass on the bank as built, and we found nothing wrong in the bank RTL.

The ready rule is exact. A request reaches the bank's input register four cycles after the
``breq_ready`` that allowed it. When ``breq_ready`` is last high, with three requests queued,
the requests allowed by it and by the four before it can still arrive, five in all, and the
queue reaches eight. The bank testbench sees
it reach all eight places behind one miss, and with the threshold one place higher (four
queued) the queue overflows.

The rule that a miss is sent only after every replay of the last fill has read the macros is
not needed for safety. With it removed the cycle model still passes (144,589 states, 98 s).
Without it a second fill can evict a line before its waiting requests replay, and they then
miss again, which can repeat. The liveness property only asks that some path answers every
request, so it cannot show this.
We keep the rule for forward progress.

The bank starts a lookup at most every other cycle, because it waits for stage 1 to empty. This
is the bank's peak rate, and a hit still leaves two cycles after its request reaches the input
register.

The fill port's slice is needed as the specification states it. If a core reset clears the
outstanding flags, the beats of a burst issued before the reset arrive on an ID with no read
outstanding, or are taken for the next miss on that ID.

Counterexamples and tests
-------------------------

Each model was run once with a rule deliberately broken, and those versions are not kept. We
also ran the bank testbench against a copy of the bank RTL with the same rule broken, to show
that the test that covers the trace fails.

.. list-table::
   :header-rows: 1

   * - Model and change
     - Result
     - Trace
     - Test that covers it
   * - cycle model, a request parked in the cycle of the fill write is not marked for replay
     - ``an entry waits for a fill only while a miss is outstanding``, 3,263 states, under 1 s
     - three requests for line A granted two cycles apart. The first misses and its fill is
       sent, and the third reaches stage 1 in the cycle of beat 1, parks and is left waiting
       with no miss outstanding.
     - bank testbench, both lines of an index looked up while the new one is written (24
       offsets). With the same change the bank deadlocks there.
   * - cycle model, data macro 0 written at beat 0
     - ``response carries another line``, 46,357 states, 5 s
     - line A is valid, a request for line B of the same index misses and its beat 0 arrives,
       then a lookup of A before beat 1 hits and returns B's first half
     - bank testbench, a refill with beat 1 held back while two requests read the old line.
       With the same change both get wrong data on beat 0.
   * - cycle model, a failed fill marks every waiting request for error beats
     - ``error beats without a failed fill of the line``, 19,521 states, 2 s
     - two requests for line A and one for line B wait on the miss for A, and beat 1 of A
       fails. The request for B gets error beats.
     - bank testbench, a failed fill with requests for both lines of its index waiting. With
       the same change the request for the other line gets error beats.
   * - message model, valid bits kept through the core reset
     - ``response carries stale data``, 12,057 states, under 1 s
     - a line is filled, a core reset with an image reload, then a request for that line hits
       the old copy
     - bank testbench, a core reset with a warm cache and a changed image, requests queued at
       once after the reset. Without the index sweep they get the old image.
   * - message model, outstanding flags cleared by the core reset
     - ``read data on an ID with no read outstanding``, 673 states, under 1 s
     - a miss whose read is accepted, a core reset, then beat 0 of the old burst arrives with
       no read outstanding on its ID
     - fill engine testbench, a core reset with bursts open, some after beat 0, and the old
       beats drained and dropped while the banks ask again
   * - bank testbench only, ``breq_ready`` high with four requests queued
     - no model trace, the cycle model never queues five requests
     - twelve requests for one missing line, sent as fast as ``breq_ready`` allows
     - bank testbench, back-to-back misses of one line until the request queue is full. With
       the threshold one place higher the queue overflows.

Runs
----

``make model`` on the project machine, two threads, Rumur 2025.02.02:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Check time
     - Result
   * - message model
     - 502,697
     - 1,873,873
     - 24 s
     - no error
   * - cycle model
     - 108,561
     - 625,878
     - 81 s
     - no error

Generating and compiling the verifiers takes another 47 s for the message model and 9 s for
the cycle model. The liveness pass takes most
of the cycle model's check time. Both models use scalarsets for walkers, slots, banks, lines,
entries and request tags, and undefine every idle field, so that states that differ only in
dead values are one state.
