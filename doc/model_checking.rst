Protocol models
===============

We model-check two parts of the engine in Murphi ahead of their RTL: the messages between the
slices and the history sequencer (``model/history.m``), and one slice's index bank pipeline,
cycle by cycle (``model/bank.m``). ``make model`` runs both with rumur (Debian package
``rumur``), compiles the generated checker with ``-O2 -mcx16`` and runs it on four threads.
It is not part of CI. A model that runs past five minutes fails and must be cut down further.
Each model is also run once for every seeded fault, and each of those runs must fail with its
own message, so every property below has been seen to fail.

.. list-table:: Results
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time
     - result
   * - history
     - 2 slices of one page-table entry, 3 pages, ring of 4 slots, count modulo 8, forced
       close at age 3, close buffer of 2, 1 walker with a budget of 2
     - 4,085,986
     - 20,713,372
     - 71 s
     - no error
   * - bank
     - 2 ways, 3 pages in set 0, 1 page in set 1 (fine lookups only), every queue 1 deep,
       up to 2 requests arriving a cycle
     - 1,882,463
     - 67,119,272
     - 115 s
     - no error

The history model checks that a walker sends a fine lookup, and passes a trigger check, only
on a word written by the close of the very position it reads, so never on a word of an older
lap or a word never written; that no walker reads a position a ring or more behind the count;
that positions are reserved in the order the opens were made; that no close is skipped at
the ring and no slot is written twice for one position; that a position only arrives at an
entry waiting for it and a fine lookup only at the page's home slice (any other arrival is
an error); and that from every state a state with nothing in flight can be reached.

The bank model checks that a set never holds one tag twice and never has both ways recently
used; that every write-back equals the result of applying the updates one at a time, whole,
in the order they started; that a lookup that loads a record loads its own page's record;
that the banks are never read and written in one cycle; that the banks never stand idle
while a request could start; and that once arrivals stop, everything drains within 16 cycles
(the longest drain found is 8 cycles).

What the models leave out
-------------------------

The history model has no cycles, so it assumes four things that the design's timing must
give: every close is written to the ring before its position is a ring behind the count; the
close buffer has room at every eviction; a walker falls at most a ring behind before it reads
again; and opens reach the sequencer in the order they were made. The interface does not yet
guarantee the first two (findings 1 and 2 below). The model also leaves out LRU choice and
touches (one entry a slice), the trigger register stage, walker-to-walker arbitration (one
walker), replay streams, the prefetch port, feedback and confidence, and the wrap of the 16-bit count. The index
is a map from page to slot, written at the close, ahead of the ring word.

The bank model leaves out positions and record contents (a record is known by its page),
confidence above 1 and feedback that raises it, queues deeper than one, a third or fourth
arrival in one cycle, and the trigger and replay outputs. Only set 0 holds entries. Set 1
carries fine lookups of one page, which is enough for one request to go while another set is
locked, and for the write-back cycle to hold requests of every set.

Decisions taken in the models
-----------------------------

The interface leaves these open. The models take the choices below, and the interface
should state them.

* A coarse lookup starts in the cycle it arrives when it wins the arbitration, as the latency
  table needs, and queues otherwise.
* A fine lookup finds the banks free when the cycle is not a write-back cycle and no coarse
  lookup or close update starts in it.
* A request that starts leaves its queue before the arrival of the same cycle joins it, so a
  full queue whose head starts drops nothing.
* Only a write-back that happens holds requests back. A feedback update that missed leaves
  its cycle A+2 free.
* The index update of a close can reach the index before the ring word is written. A trigger
  in between reads a word that is not current, and its walk ends.

Counterexamples
---------------

Each seeded fault removes one rule of the interface. The shortest trace of each shows why the
rule is needed, and becomes a bench test.

#. Lap check (design review, R14). Page 0 opens at position 4,096 and is evicted. Its close update
   reaches the index before its ring word is written. Page 0 opens again with a miss, and the
   walker rebuilds *P* = 4,096. The slot still holds the initialization word, which is page 0
   with lap 0. Without the lap check the trigger check passes on a word never written. Test:
   trigger on page 0 (lines 0 to 63) right after initialization, with its ring write delayed
   behind closes of other slices to the same bank, and check that no fine lookup follows.
#. Ring sweep (R14). A word left from before reset with page *A* and lap 1 reads as current
   in the first lap, and the sequence of the previous test passes the trigger check on it.
   Test: the four-state simulation after reset, and the previous test run from a random
   two-state start.
#. Late close (R14, a page open too long). Page 0's close at position 4,096 waits until the
   count has passed 8,192, so it is skipped. Slot 0 still holds the zero word, which is
   current for 8,192, and a trigger of page 0 passes its check there. A skipped close leaves
   the slot with the previous lap's word, whose lap bit equals that of the position a ring
   later. Skipping protects nothing, so the design is safe only while no close is ever
   skipped. Test: every run checks that no close is skipped.
#. Walker stop (R9). Without the stop at ``C - q`` of 4,096 or more, a walker a ring behind
   reads slots that can hold words of a later lap with its own lap bit. Test: the ring-wrap
   run with a slowed walker, which must end without sending once the count has passed it by
   4,096.
#. Open order (R2). If opens of one slice reach the sequencer a cycle later than another's,
   as an extra register on slice 3's links alone would make them, a miss in slice 3 at cycle
   *t* and one in slice 0 at *t* + 1 arrive together, and slice order gives the later miss the
   lower position. The four slices must have the same latency from the intake to the
   sequencer. At most one open then arrives a cycle, so the slice-order rule never applies.
   Test: misses to slice 3 and then slice 0 in consecutive cycles, and the ring order must
   equal the miss order.
#. Forced close. Without it, a page left open holds the count back for good. This shows that
   the first timing assumption depends on the forced close (see finding 1).
#. Record read after a write-back. Set *S* holds *P0* in way 0 (not recently used) and *P1* in
   way 1. A close update for *P2* starts in cycle *t* and takes way 0. A coarse lookup for *P0*
   starts at *t* + 1 and hits way 0. The close writes way 0 at *t* + 2, and at *t* + 3 the lookup
   reads *P2*'s record as *P0*'s. The interface's rule for this case (load nothing when the way
   now holds another page) removes the fault, and the model finds no other case. Test: this
   sequence, checking that no prefetch carries a line of *P2* for *P0*. A second case closes *P0* itself
   at *t* and checks that the lookup loads *P0*'s new record.
#. Update lock (R5). A close of *P0* starts at *t* on an empty set and takes way 0. A close of
   *P1* starts at *t* + 1 on the locked set, reads the set before *P0*'s write and also takes
   way 0, so *P0*'s index update is lost. Test: evictions of two pages of one set in
   consecutive cycles, after which both pages must hit.
#. Write-back cycle. A close update starts at *t* and a coarse lookup arrives at *t* + 2, when
   both index banks are written. The rule holds the lookup to *t* + 3. Test: this timing, with
   the SRAM model flagging a read in a write cycle.
#. Index sweep. Leftover words hold one tag in both ways of a set. Test: a random two-state
   start, after which no lookup hits and no set holds a tag twice.
#. Close way choice (R5). A close of *P0* takes way 0, and a second close of *P0* reads the
   set but takes the invalid way 1, so *P0* is in both ways. Test: the R5 run, which reopens
   a page in the cycles around its close.

Findings
--------

#. The forced close could be starved. It waited in a cycle with an eviction and in a cycle
   whose observation touches the page. With the page touched in every even cycle and a new
   page opened in the same slice in every odd cycle, the page was never forced closed and
   never evicted, and after 8,192 cycles its own close would be skipped (counterexample 3).
   The interface now lets a forced close go in a touch cycle, carrying the record with the
   touch applied. Test: that pattern for 8,300 cycles, checking that no fine lookup names a
   page of an earlier lap.
#. The interface did not bound the close buffer. A slice drains one close a cycle and can
   evict one page a cycle, so a cycle sketch (not model-checked) with six forced closes of
   other slices on one bank took slice 0's buffer to seven. Without forced closes it never
   held more than two. The interface decides a forced close only while the slice's buffer
   is empty or holds only an eviction's close that leaves in that cycle, so the forced
   close joins an empty buffer, keeps it apart from evictions' closes at the sequencer,
   and writes evictions' closes first at each bank (Page table), so the buffer holds two
   at most. The RTL asserts that it never overflows.
#. Walkers among themselves on the ring banks had no rule. The interface now orders each
   bank as zero sweep, close write, a new trigger's read of *P* and *P* + 1, then walkers,
   lowest first.
#. Two rules cannot be reached after initialization: "a *P* below 4,096 is dropped as never
   written", because the index holds only positions from 4,096 up, and "if both ways match,
   way 0 is taken", because a set never holds one tag twice. Both stay as a defence.
#. Coarse lookups go first, so a slice that starts a coarse lookup every cycle drops its close,
   fine and feedback updates as their queues fill. This is the stated priority. It costs that
   slice's index updates for as long as such a stream lasts.
