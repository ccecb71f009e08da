Protocol models of the cache bank and fill port
===============================================

The cache bank's miss, fill and replay rules and the fill engine's ordering are checked in two
Murphi models under Rumur before the bank RTL is final. The message model runs the whole path
from walker to AXI slave and back at the level of messages. The cycle model runs one bank's
pipeline clock by clock. Both run with ``make model`` (``model/protocol/run.sh``), outside CI,
on the Debian package ``rumur``. The verifiers are compiled with ``-O2 -mcx16``, run on two
threads and fail if a run takes more than five minutes.

Properties
----------

Both models check the same things:

* Ownership. Every request is held in exactly one place (crossbar register, input register,
  lookup stage, waiting table or response register) from its grant to its last beat.
* Data. Each request gets exactly one two-beat response, beat 0 then beat 1 with nothing between
  them at its walker, and both beats carry its own line or the error bit. Data is modelled as
  the line's identity and, in the message model, the version of the line in memory, so a
  replaced line, a mix of two lines or data from before an image reload is an error.
* Order. A message that its receiver does not expect is an error: a response beat for a slot
  that is not waiting, a fill beat for a bank with no read outstanding, beat 1 without beat 0,
  read data on an AXI ID with no read outstanding.
* Deadlock. From every reachable state there is a path on which each waiting request is
  answered (a Rumur liveness property per request), and the default stuttering deadlock check
  is on. Neither rules out starvation under an unfair schedule.

Message model
-------------

``messages.m`` has two walkers with two request slots each, two banks, and two lines on each
bank that share the bank's one index. There is one AXI port whose slave returns the bursts of
different IDs in any order and may fail one beat in a run. One core reset alone can happen at
any point, with bursts outstanding, and the host may load a new image while the core is held in
reset. The bank follows the rules of the cycle model at message level: lookup, parking in the
waiting table, one outstanding miss, the beat-0 buffer, the write after beat 1 and the replay
pass. Which waiting request replays next is left free.

It leaves out:

* the request crossbar's trip and its arbitration. A request is looked up when it is issued,
  which loses no behaviour because nothing else sees it on the way.
* timing, the ready rules and the size of the waiting table. Four requests can never fill it.
* a ``cfg_clk`` reset, which clears the fill port's slice with everything else.
* more than one fill error and one core reset in a run.

A core reset empties every slot, so the liveness property holds trivially before the reset.
No second reset can follow, and the states reached after it include the starting state, so the
check still covers every state reachable without a reset.

Cycle model
-----------

``pipeline.m`` is one bank, one index and its two lines, clocked once per rule. It holds the
crossbar's register of ``breq_ready`` and its output register, the bank input register, the
lookup stage, the tag, valid and data contents, the miss register, the beat-0 buffer, a waiting
table of four entries, the response register with beat 1's hold register, and the registered
``brsp_ready`` and ``miss_ready``. Each clock the environment may grant a request (only while
the crossbar's copy of ``breq_ready`` is high), drive ``brsp_ready`` and ``miss_ready``, and
deliver the next fill beat, with or without an error, any number of cycles after the miss
handshake. Five request tags are enough to fill the table and the response register.

The table keeps its design size of four entries. With the ready rule below, the bank accepts a
request only while all four entries are free, so no smaller table accepts anything.

It leaves out the core reset and the index sweep, the response crossbar (beats are checked as
they leave the bank), other indices, and the AXI port. Fill beats may come one cycle after the
miss handshake, which is shorter than the real path and so covers it.

Bank rules the models fix
-------------------------

The specification's bank section does not settle these. The models check them as follows, and
the specification should state them:

* The read port of the three macros takes, in order of priority: the fill's write, a new request
  in the input register, a replay. A request in the input register during the write cycle is
  parked for replay without a lookup. The lookup never stalls.
* A request that hits while the response register will still be busy next cycle is parked for
  replay. Responses to one walker may therefore leave in another order than its requests.
* The bank starts a response only while its registered ``brsp_ready`` is high and sends beat 1
  in the next cycle whatever ``brsp_ready`` does. The crossbar's room for four transfers covers
  this, and the beats reach the walker back to back.
* Beat 0 is kept in the beat-0 buffer with its error bit. A fill fails if either beat has an
  error, and then the write clears the valid bit instead of writing the line.
* The write marks for replay every entry that is valid at the end of its cycle. That includes a
  request parked by a lookup in the same cycle, which read the macros before the write. On a
  failed fill the entries for that line are also marked to be answered with error beats.
* No new miss is taken until every entry marked by the write has passed the lookup, so that a
  second fill cannot replace the line before its waiting requests have read it. After that,
  while no miss is outstanding, every parked entry may replay, and the first to miss becomes
  the next miss.
* After a core reset every index must read invalid before the first lookup. The tag macro keeps
  its contents through the reset, so the bank writes each index invalid, one a cycle, with
  ``breq_ready`` low. The message model takes the result of that sweep.
* The host changes the program image only while ``core_rst_n`` is asserted. The cache is not
  coherent with memory.

Findings
--------

The waiting table overflows under the specification's ready rule. A request reaches the bank
two cycles after the crossbar grants it, and the crossbar sees ``breq_ready`` one cycle after
the bank drives it. A bank that lowers ``breq_ready`` on what it has seen can therefore still
receive three more requests, besides those in its input register and lookup stage, and every
one may need an entry. With ``breq_ready`` high while two entries are free, five misses granted
in consecutive cycles overflow four entries. Counting the pipeline's new requests and raising
``breq_ready`` only while three entries remain free still overflows. Four is the least that
holds, as the interface's rule of room for four more transfers gives.

Proposed wording for the specification's cache bank section, replacing the sentence on
``breq_ready``:

   The bank raises ``breq_ready`` only while at least four entries of the waiting table are
   free after each new request in its input register and lookup stage is counted as taking
   one. A table of four entries therefore accepts requests only while nothing is parked.

A table of eight entries would let hits pass an outstanding miss. We ran the cycle model once
with five entries and six request tags, and it passed as well (55,905 states, 76 s).

The fill port's slice is needed as the specification states it. Clearing the outstanding flags
on a core reset lets the next miss of that bank issue a read on the same ID while the old burst
is still open, and the old burst's beat 1 is taken as the new fill's beat 1. Keeping the flags,
marking the bursts as old and holding the bank's next read until the old last beat passes all
properties.

Core reset must leave every index invalid. If the valid bits survive the reset, a request after
an image reload hits the line loaded before it and gets stale data.

Counterexamples and tests
-------------------------

Each model was run once with a rule deliberately broken. Those versions are not kept.

.. list-table::
   :header-rows: 1

   * - Model and change
     - Result
     - Trace
     - Testbench run that covers it
   * - cycle model, ``breq_ready`` high while two entries are free (the specification's rule)
     - ``waiting table overflow``, 3,549 states
     - five requests for one line in consecutive cycles, then both fill beats
     - back-to-back misses of one line from five walkers to one bank, with fill beats at once;
       every request answered once
   * - cycle model, data macro 0 written at beat 0
     - ``response carries another line``, 9,217 states
     - line B is valid, a miss on line A of the same index, beat 0 of A, then a lookup of B
       before beat 1 returns A's first half and B's second
     - a refill of an index with a gap between its two R beats, while another walker reads the
       old line; each response holds one line only
   * - message model, outstanding flags cleared by the core reset
     - ``read data on an ID with no read outstanding``, 725 states. With that check removed,
       ``fill beat 1 without beat 0``, 10,341 states
     - a miss, its AR accepted and beat 0 returned, a core reset, a new miss on the same bank
       whose read issues at once, then the old beat 1
     - a core reset with beat 1 of a burst held back, a new request to that bank at once after
       the reset, then the old beat 1. The old beats are discarded and ``fill_arvalid`` for
       that bank stays low until the old ``fill_rlast``
   * - message model, valid bits kept through the core reset
     - ``response carries stale data``, 13,335 states
     - a line filled, a core reset with an image reload, a request for that line
     - a core reset with a warm cache and a changed image, requests at once after the reset
       return the new image

The rules in the previous section need runs of their own as well: a fill failing on beat 0
alone, a fill error with requests for both lines of the index waiting, and ``brsp_ready`` held
low while a fill ends.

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
     - 1,272,497
     - 5,318,126
     - 80 s
     - no error
   * - cycle model
     - 12,473
     - 102,500
     - 13 s
     - no error

Generating and compiling both verifiers takes another 70 s. The liveness pass takes more than
half of each check time. Both models use scalarsets for walkers, slots, banks, lines, entries
and request tags, and undefine every idle field, so that states that differ only in dead values
are one state.
