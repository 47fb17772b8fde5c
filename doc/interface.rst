Interface
=========

This note gives what is seen at the ports and registers of ``tpf_top`` and of the
``tpf_slice`` partition, cycle by cycle where it matters. The testbench and the reference
model are written from it. Sizes and the floorplan are in the plan.

All engine logic runs on ``clk_core``. Only the AHB-Lite slave runs on ``hclk``. Every link
is valid/ready: a beat moves in a cycle where both are high, and a source holds its beat
until then.

Data formats
------------

A line address has 40 bits. Its page number ``p`` is ``line[39:6]`` (34 bits) and its
offset is ``line[5:0]``. Three hashes of the page number place it:

.. list-table::
   :header-rows: 1

   * - field
     - width
     - definition
   * - home slice
     - 2
     - ``p[1:0] ^ p[11:10] ^ p[21:20] ^ p[31:30]``
   * - set
     - 8
     - ``p[9:2] ^ p[19:12] ^ p[29:22]``
   * - partial tag
     - 18
     - ``p[27:10] ^ {p[33:28], 12'b0}``

.. list-table:: Stored words
   :header-rows: 1

   * - word
     - bits
     - fields, most significant first
   * - ring entry
     - 39
     - page ``[38:5]``, lap ``[4]``, line count ``[3:0]``
   * - index entry
     - 34
     - valid ``[33]``, partial tag ``[32:15]``, ring position ``[14:3]``, confidence ``[2:1]``,
       recently used ``[0]``
   * - offset record
     - 64
     - offset *k* at ``[6k+9:6k+4]`` for *k* = 0 to 9 in first-touch order, line count
       ``[3:0]``

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - engine clock, 850 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - engine reset, active low
   * - ``obs_valid``, ``obs_ready``
     - in, out
     - 1, 1
     - ``clk_core``
     - observation handshake
   * - ``obs_line``
     - in
     - 40
     - ``clk_core``
     - line address of the cache access
   * - ``obs_hit``
     - in
     - 1
     - ``clk_core``
     - 1 if the access hit in the cache
   * - ``obs_demand``
     - in
     - 1
     - ``clk_core``
     - 1 for a demand access, 0 for a prefetch or writeback
   * - ``obs_source``
     - in
     - 6
     - ``clk_core``
     - requester number, 0 to 63
   * - ``pf_valid``, ``pf_ready``
     - out, in
     - 1, 1
     - ``clk_core``
     - prefetch request handshake
   * - ``pf_line``
     - out
     - 40
     - ``clk_core``
     - line to prefetch
   * - ``pf_confidence``
     - out
     - 2
     - ``clk_core``
     - confidence of the page whose record gave the line
   * - ``pf_depth``
     - out
     - 2
     - ``clk_core``
     - 0 for the trigger's own page, 1 to 3 for later pages (saturating)
   * - ``fb_valid``, ``fb_ready``
     - in, out
     - 1, 1
     - ``clk_core``
     - feedback handshake
   * - ``fb_line``
     - in
     - 40
     - ``clk_core``
     - line that the feedback is about
   * - ``fb_kind``
     - in
     - 2
     - ``clk_core``
     - 0 useful, 1 late, 2 useless, 3 dropped by the cache
   * - ``hclk``, ``hresetn``
     - in
     - 1, 1
     -
     - AHB-Lite clock (500 MHz) and reset (asynchronous, active low)
   * - ``hsel`` ... ``hresp``
     - 
     - 
     - ``hclk``
     - AHB-Lite slave port, 12-bit address, 32-bit data
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test: SRAMs off and bypassed
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 60, 60
     - both
     - scan chains: 0 to 11 the top's, 12 + 12 *s* to 23 + 12 *s* slice *s*'s

Observation and feedback are accepted at one per cycle. ``obs_ready`` and ``fb_ready`` are
low while ``rst_core_n`` is low (they fall in the same cycle, without a clock edge), during
initialization, while the core waits for its configuration, and from a BIST start until
re-initialization after BIST has ended. Otherwise they are high, and the engine never
back-pressures. A prefetch beat on ``pf_*`` is held until ``pf_ready``. ``pf_valid`` also falls
at once with ``rst_core_n``, so no beat is handed over at the edge where the core reset
asserts. After ``hresetn`` falls, ``obs_ready`` and ``fb_ready`` fall within two ``clk_core``
cycles. A beat taken in between is processed normally, because the core is not in reset.

Normal operation
----------------

Intake
~~~~~~

An accepted observation trains the engine when ``obs_demand`` is 1, bit ``obs_source`` of
the source mask is 1 and ``CTRL.ENABLE`` is 1. Any other observation is accepted and
dropped. A training observation is sent to its home slice, with its page, offset, set, tag
and ``obs_miss`` = ``!obs_hit``. Accepted feedback is sent to the home slice of
``fb_line``'s page when ``CTRL.FB_ENABLE`` is 1, and dropped otherwise.

Page table
~~~~~~~~~~

Each slice tracks 12 open pages. An entry holds the page, its 16-bit ring position, up to ten
offsets in first-touch order and the line count (1 to 10).

* A training observation to an open page makes the entry the most recently used. If its
  line is not among the held offsets and fewer than ten are held, the offset is appended
  and the count goes up.
* A training observation to a page that is not open opens it, hit or miss. It takes a free
  entry, or else evicts the least recently used one, which closes. The new entry holds the
  line as offset 0 with count 1. The slice sends ``open`` to the sequencer and receives the
  entry's ring position two cycles later.
* A page that opens with ``obs_miss`` 1 is a trigger candidate and makes a coarse lookup.
* A page whose position is 2,048 or more behind the reservation count (``pos_count`` minus
  position, modulo 2^16) is closed by force, in a cycle with no eviction. The close is
  decided in one cycle, which frees the entry, and joins the close buffer in the next. It is
  decided only while no forced close of the slice is on its way (decided in the cycle
  before, at the head of the buffer, or held by the sequencer with ``close_forced_ready``
  low), and while the buffer is empty or holds only an eviction's close that leaves in
  that cycle. The forced close therefore joins an empty buffer and passes straight on. An
  observation that touches the page in the deciding cycle does not hold the close back:
  the close carries the record with the touch applied, and the page's next observation
  opens it again. This bounds how long a position can stay unwritten, and no close is ever
  skipped at the ring (Forced close timing below).

Closing a page sends its page, position and line count to the sequencer on ``close_``,
marked as forced or not, and queues a close update for the index and record banks. The ring
write is never dropped. The index update may be, as below.

The sequencer keeps each slice's closes apart: an eviction's close goes into a close buffer
of two entries, and a forced close into a register of its own. A slice's close buffer holds
four closes. These depths follow from the evictions' rate.

* One training observation opens one page at most, so the slices together evict one page
  a cycle at most.
* Nothing in a slice waits ahead of an eviction's close: a forced close passes straight on
  into its empty register. An eviction's close therefore reaches the sequencer a fixed
  number of cycles after the eviction, and evictions' closes arrive one a cycle at most.
* Each bank writes an eviction's close before any other close, so it is written in the
  cycle it arrives. The sequencer's buffer then holds one close at most, ``close_ready``
  stays high, and the slice's buffer holds the close that leaves and the one that arrives.
* The second entry of each buffer covers the cycle in which two slices open pages together
  (Where requests meet), after which one eviction's close waits a cycle.

A forced close waits in its register while evictions' closes take its bank, and its slice
decides no further forced close until it is written.

Forced close timing
~~~~~~~~~~~~~~~~~~~

The intake sends one training observation a cycle, which opens one page at most, so the
count advances by one a cycle at most and a bound in cycles bounds the positions too. Take a
page at position *q* and the cycle *t* in which ``C - q`` reaches 2,048. The bound below
follows from the links' worst case.

* The page is seen as due at *t* + 2, since ``pos_count`` and the page's distance are both
  registered in the slice.
* A forced close decided in cycle *d* joins the slice's close buffer at *d* + 1, reaches
  the sequencer at *d* + 2 and is written at *d* + 3 at the earliest. Each cycle that it
  then waits is taken on its bank by an eviction's close or by another slice's forced
  close, and the round robin lets three of those go first at most.
* An eviction's close is written two cycles after its eviction. The closes written in a
  wait of *w* cycles are therefore of pages of the bank's parity that the four page tables
  held two cycles before the wait began (48 at most), or that were opened since. Positions
  alternate in parity, so at most (*w* + 1)/2 of those opens add such a page, rounded down.
  From *w* <= 48 + (*w* + 1)/2 + 3, a forced close waits 103 cycles at most and is written
  at most 106 cycles after its decision.
* After that write, the slice decides its next forced close in its first cycle without an
  eviction of its own. Its close buffer then holds at most an eviction's close that leaves
  in that cycle (the depths above). Twelve evictions in a row, with no other observation of
  the slice between them, close every page that the slice held, the due page among them, so
  at most eleven come first. Two decisions of one slice are thus at most 118 cycles apart.
* A page opened after *t* + 2 is due at least 2,048 opens later than the page. The closes
  that the slice decides ahead of the page are of the eleven other pages that it held at
  *t* + 2, and of one decided earlier that is still on its way.

The page's close is then decided at most 107 + 12 + 11 x 118 = 1,417 cycles after *t* and
written at most 1,523 cycles after *t*, at most 2,048 + 1,523 = 3,571 positions behind the
count. A due page that is evicted first is written two cycles after its eviction, within
the same bound, and a page evicted before it is due is written at most 2,049 behind. The bound
holds for pages due together on one bank or on alternating banks and for piles in several
slices at once, since each wait counts the evictions of every slice and the forced closes
of the others. No close reaches the sequencer 4,096 or more behind the count, so none is
skipped at the ring.

History ring and positions
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer keeps the reservation count ``C`` (16 bits, 4,096 after initialization). Each
open reserves position ``C`` and adds one. Opens in one cycle from several slices are given
positions in slice order. The ring word for position *q* is at ring slot ``q[11:0]``, in the
even bank for ``q[0]`` = 0 (address ``q[11:1]``) and the odd bank otherwise.

A close waits in the sequencer's close buffer of its slice until its bank takes the write,
in the order given under Triggers and walkers. It writes ``{page, q[12], count}`` into slot
``q[11:0]``, unless ``C - q`` is 4,096 or more (modulo 2^16), in which case it is skipped. A
word is *current* for position *q* when its lap bit equals ``q[12]``. Initialization writes
zero words, so every word of the first lap (4,096 to 8,191) reads as not current until
written.

Index and record banks
~~~~~~~~~~~~~~~~~~~~~~

Each slice holds two index banks (way 0, way 1, 256 x 34) and two record banks (way 0, way 1,
256 x 64), all addressed by the set. Four kinds of operation use them.

.. list-table::
   :header-rows: 1

   * - operation
     - source
     - queue depth
     - cycle A
     - cycle A+1
     - cycle A+2
   * - coarse lookup
     - trigger candidate
     - 2
     - read both index ways
     - compare tags, pick way
     - read the way's record
   * - close update
     - page close
     - 4
     - read both index ways
     - pick way, build words
     - write both index ways and the way's record
   * - fine lookup
     - walker page
     - 4
     - read both index ways
     - compare tags, pick way
     - read the way's record
   * - feedback update
     - feedback
     - 4
     - read both index ways
     - compare tags, build word
     - write the hit way's index entry

At most one operation starts (cycle A) each cycle. No operation starts in a cycle whose banks
are written by an update that started two cycles before. A feedback update that misses
writes nothing, and its cycle A+2 is free. Otherwise the order is: coarse lookups, close
updates, fine lookups, feedback updates. A coarse lookup that wins starts in the cycle it
arrives. A request that starts leaves its queue before the same cycle's arrival joins it,
so a full queue whose head starts drops nothing. A close or feedback update locks its
set from its cycle A to its cycle A+2; an update whose set is locked waits at the head of its
queue while other kinds may go. A fine lookup that finds the banks free (no write-back, no coarse lookup and no close
update starting) and its queue empty starts in the cycle it arrives, with the set taken
straight from the slice's pins. When a
queue is full, a new entry pushes out the oldest, which is dropped and counted.

A lookup hits in a way whose entry is valid and whose tag matches. If both ways match, way
0 is taken. A lookup sees the banks as they stand at its cycle A, so a write-back that has
not happened yet is not seen.

Close update. The way is the one that holds the page's tag, else an invalid one (way 0
first), else the one whose recently used bit is 0. The written entry is valid, with the tag,
position ``q[11:0]``, confidence kept if the tag was there and 1 otherwise, and recently used
1. The other way's entry is written back as read, with its recently used bit 0. The record
of the chosen way is written with the page's offsets and count.

Feedback update. On a hit, ``useful`` and ``late`` add one to the confidence (saturating at
3), ``useless`` takes one off (saturating at 0), and ``dropped`` changes nothing. A miss
writes nothing. A hit writes its entry back, changed or not. The recently used bits are not
changed.

Triggers and walkers
~~~~~~~~~~~~~~~~~~~~

A coarse lookup that hits sends ``trig`` with the page and the entry's 12-bit position. If the
entry's confidence is above 0 and ``CTRL.OWN_REPLAY`` is 1, it also loads a replay stream
with the record, skipping the trigger's own offset, at depth 0.

The slice's trigger flop holds one trigger. A new trigger while it is full replaces the old
one, which is dropped and counted. The sequencer's trigger register for each slice takes a
trigger when it is empty, so a slice hands over at most one trigger every other cycle. The
sequencer takes at most one trigger a cycle from these registers, round
robin over the slices, into one of ``REPLAY_STREAMS`` walkers. With no walker free, or a walk
budget of 0, the trigger is dropped and counted.

The walker rebuilds the 16-bit position *P* from the 12-bit one as ``{C[15:12], p12}``, less
4,096 if that is not below ``C``. Until ``C`` has first reached 8,192, a *P* below 4,096 is
dropped as never written. The walker then reads positions *P* and *P* + 1 (one from each bank,
in one cycle) and checks that the word at *P* is current and holds the trigger's page. If not,
the walk ends. From *P* + 1 on it takes one position *q* a cycle, while the bank is free:

* it ends when *q* has reached ``C``, when ``C - q`` is 4,096 or more, or once it has sent
  the walk budget's number of pages (``WALK_BUDGET`` as it stood when the walker started,
  default 4);
* a word that is not current is skipped (its page is still open, or its close was skipped);
* a current word's page is sent to its home slice as a fine lookup, with depth 1 for the first
  page sent, 2 for the second, and 3 for every later one.

Each slice has one fine lookup flop in the sequencer. Walkers that want the same flop take
turns, lowest walker number first, and a waiting walker reads no further positions.

On each ring bank the order is: the zero sweep, a close's write, a new trigger's read of *P*
and *P* + 1, then walker reads, lowest walker first. Among closes that want the same bank
in one cycle, evictions' closes go first, round robin by slice, and forced closes take a
bank that no eviction's close wants, round robin by slice.

A fine lookup that hits an entry with confidence above 0 loads a replay stream with that
page's record at the lookup's depth, skipping nothing.

Replay streams and issue
~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has ``REPLAY_STREAMS`` stream slots, since ``tpf_top`` passes its parameter to
every slice. A record load takes a free slot. With no slot free it is dropped and counted. A
slot emits the page's lines in recorded order, one line a cycle for the whole slice, into the
slice's ``rpl_`` flop. A newly loaded record's first line goes into the flop first, then
slots take turns round robin. A record whose only line is skipped loads nothing.

The issue stage takes the four slices' lines round robin. Its output stage is two registers
deep: the prefetch register, which drives ``pf_*``, and one spare register behind it, so
that ``pf_ready`` never reaches the merge. A line equal to one of the last 32 lines that
entered the output stage is dropped and counted as a duplicate. ``pf_confidence`` is the confidence of the
entry that gave the record, and ``pf_depth`` the lookup's depth.

Latency
~~~~~~~

Cycle 0 is the cycle of a trigger's ``obs_valid && obs_ready``. Without contention the first
prefetch is on ``pf_valid`` by cycle 9 for the trigger's own page and by cycle 14 for the next
page. A row names what is written at the end of that cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - trigger's own record
     - next page's record
   * - 0
     - intake input register
     - as left
   * - 1
     - hash, obs link flop
     - as left
   * - 2
     - slice input register
     - as left
   * - 3
     - page table compare and update, index read
     - as left
   * - 4
     - tag compare, record read request
     - tag compare, ``trig_`` flop
   * - 5
     - record read
     - sequencer trigger register
   * - 6
     - first line into the ``rpl_`` flop
     - walker allocated, ring read of *P* and *P* + 1
   * - 7
     - issue input register
     - trigger check, hash, ``fine_`` flop
   * - 8
     - merge, duplicate filter, prefetch register
     - index read from the slice's pins
   * - 9
     - ``pf_valid`` high
     - tag compare
   * - 10
     -
     - record read
   * - 11
     -
     - first line into the ``rpl_`` flop
   * - 12
     -
     - issue input register
   * - 13
     -
     - merge, duplicate filter, prefetch register
   * - 14
     -
     - ``pf_valid`` high

Counters
~~~~~~~~

The core counts, in 32-bit wrapping counters cleared by a core reset: accepted observations,
training observations, pages opened, triggers taken by the sequencer, whether walked or
dropped, fine lookups handed to a slice, prefetch handshakes on ``pf_*``, duplicates dropped,
drops (the sum of every queue, flop, walker and slot drop above; a trigger dropped as never
written is not a drop) and accepted feedback. BIST leaves the counters as they were and empties the duplicate filter. A close is skipped by the rule of ``C - q`` with the count of the cycle
in which the close reaches the sequencer.

Slice links
-----------

Every slice output comes from a flop. Every slice input goes into a flop, except
``fine_*``, which can address the index banks, and ``pos_count``.

.. list-table::
   :header-rows: 1

   * - link
     - direction
     - fields
     - rule
   * - ``obs_``
     - in
     - ``page[33:0]``, ``offset[5:0]``, ``set[7:0]``, ``tag[17:0]``, ``miss``
     - ready is high once initialized
   * - ``fb_``
     - in
     - ``set[7:0]``, ``tag[17:0]``, ``kind[1:0]``
     - ready is high once initialized
   * - ``open_``
     - out
     - ``entry[3:0]``
     - the sequencer's ready is always high
   * - ``pos_``
     - in
     - ``entry[3:0]``, ``position[15:0]``; ``count[15:0]`` every cycle
     - arrives two cycles after ``open_``
   * - ``close_``
     - out
     - ``page[33:0]``, ``position[15:0]``, ``count[3:0]``, ``forced`` (1 for a forced close)
     - held until taken, never dropped; the slice buffers four; ``close_forced_ready`` (in)
       is high while the sequencer holds no forced close of the slice
   * - ``trig_``
     - out
     - ``page[33:0]``, ``position[11:0]``
     - one flop, newest wins
   * - ``fine_``
     - in
     - ``page[33:0]``, ``set[7:0]``, ``tag[17:0]``, ``depth[1:0]``
     - ready is high once initialized
   * - ``rpl_``
     - out
     - ``line[39:0]``, ``confidence[1:0]``, ``depth[1:0]``
     - held until taken
   * - ``cfg_``
     - in
     - ``own_replay``
     - static between configuration transfers
   * - ``bist_``
     - in/out
     - ``start``; ``done``, ``fail[3:0]``, ``fail_addr[31:0]``
     - ``start`` is a one-cycle pulse; ``done`` stays high until the next start or reset
   * - ``stat_``
     - out
     - ``drops[2:0]``
     - drops of the previous cycle
   * - ``init_done``
     - out
     - 
     - high once the index sweep has ended

Clocks and resets
-----------------

Both resets are asynchronous and active low. Each is synchronized into its own domain with
an asynchronous assert and a two-flop release. Logic behind the synchronizers uses
synchronous resets. Each reset is also synchronized into the other domain, where it clears
that domain's end of every crossing.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - alone, it does
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles with ``clk_core`` running
     - clears the engine, counters and BIST results; ``obs_ready``, ``fb_ready`` and
       ``pf_valid`` fall at once; a pending AHB-Lite core access ends with ERROR; the
       AHB-Lite registers keep their values and are sent to the core again before
       ``obs_ready`` rises
   * - ``hresetn``
     - 4 ``hclk`` cycles with ``hclk`` running
     - returns the AHB-Lite registers to their reset values; ``hreadyout`` is high and
       ``hresp`` low while ``hresetn`` is low; the core drops ``obs_ready`` and ``fb_ready`` until the
       register values have been sent again, and keeps its pages, index and ring

After ``rst_core_n`` rises, the slices clear their index valid bits in 256 cycles and the
sequencer writes zero words over the ring in 2,048 cycles (both banks at once). The core
raises ``obs_ready`` once both have ended and a configuration transfer has arrived after the
later of the two resets. From ``rst_core_n`` rising, ``obs_ready`` rises within 2,100 cycles.

An AHB-Lite transfer whose address phase comes in the first ``hclk`` cycles after ``hresetn``
rises is taken: its address phase is held in a register that only ``hresetn`` itself clears,
``hreadyout`` stays low in its data phase until the internal reset has ended, and the access
is then made.

AHB-Lite registers
------------------

Only 32-bit accesses (``hsize`` = 2) to the addresses below are supported. Any other access,
and a write to a read-only register, gets an ERROR response (two cycles, ``hresp`` high).
Every transfer has one wait state. Registers marked *core* need the core: the transfer waits
(``hreadyout`` low) until the core answers, and ends with ERROR when the slave treats the
core as in reset at one of the edges given below. Reserved bits read as 0.

The slave takes ``rst_core_n`` through a reset synchronizer into ``hclk`` (asynchronous
assertion, two-flop release). Its transfer logic reads the synchronizer's output through
one more register, loaded at every ``hclk`` edge, so it treats the core as in reset at each
edge from the second after ``rst_core_n`` falls to the third after ``rst_core_n`` rises.

- An access to a *core* register ends with ERROR when the core is treated as in reset at
  the edge of its address phase, at the next edge (its decode), or at any edge while it
  waits for the answer.
- An access that passes its decode at the first edge after ``rst_core_n`` falls therefore
  still goes on to wait for the core, and its ERROR response starts one edge later, at the
  second edge.
- An access whose answer is taken at the first edge after ``rst_core_n`` falls ends OKAY
  with the value that the core read before the reset.
- An access whose address phase comes at any of the first three edges after ``rst_core_n``
  rises ends with ERROR.
- ``STATUS.CORE_RESET`` is the synchronizer's output itself, without the register. A read
  takes ``STATUS`` at the edge after its address phase, so CORE_RESET reads 1 from the
  first edge after ``rst_core_n`` falls until the second edge after it rises.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54504631
     - design identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x6
     - ``[0]`` ENABLE, ``[1]`` FB_ENABLE, ``[2]`` OWN_REPLAY
   * - 0x008
     - ``SRC_MASK_LO``
     - RW
     - 0xFFFFFFFF
     - sources 0 to 31 train
   * - 0x00C
     - ``SRC_MASK_HI``
     - RW
     - 0xFFFFFFFF
     - sources 32 to 63 train
   * - 0x010
     - ``WALK_BUDGET``
     - RW
     - 0x4
     - ``[3:0]`` pages a walk sends, 0 turns walking off
   * - 0x014
     - ``STATUS``
     - RO
     - 
     - ``[0]`` READY, ``[1]`` CORE_RESET, ``[2]`` BIST_BUSY, ``[3]`` BIST_DONE, ``[4]``
       BIST_FAIL, ``[5]`` CFG_PENDING
   * - 0x018
     - ``BIST_CTRL``
     - WO, core
     - 
     - write ``[0]`` = 1 to start, 0 to do nothing; reads as 0 with ERROR
   * - 0x01C
     - ``BIST_CYCLES``
     - RO, core
     - 0
     - cycles from the start reaching the core to done
   * - 0x020
     - ``BIST_FAIL``
     - RO, core
     - 0
     - ``[17:0]`` one bit an SRAM
   * - 0x040 + 4 *n*
     - ``BIST_ADDR`` *n*
     - RO, core
     - 0
     - ``[10:0]`` first failing address of SRAM *n*, *n* = 0 to 17
   * - 0x100 to 0x120
     - counters
     - RO, core
     - 0
     - accepted, trained, opened, triggers, fine lookups, issued, duplicates, drops,
       feedback, in that order

SRAM *n*: 0 and 1 are the ring's even and odd banks, and 2 + 4 *s* + *k* is slice *s*'s
index way 0, index way 1, record way 0 and record way 1 for *k* = 0 to 3.

``STATUS`` is read without the core, from synchronized copies. Either reset clears the
copies, so a read whose address phase comes at the first three ``hclk`` edges after
``hresetn`` rises returns READY, BIST_BUSY, BIST_DONE and BIST_FAIL as 0. READY is
``obs_ready`` as the core last reported it, CORE_RESET follows the core reset as given
above, and CFG_PENDING is 1 from a configuration change until the core has acknowledged it.

A write to ``CTRL``, ``SRC_MASK_*`` or ``WALK_BUDGET`` ends without waiting. The whole
configuration is then sent to the core by a request/acknowledge handshake. A write made while
a transfer is in flight is sent by the next one. The full configuration is also sent after
each reset ends, restarting from the start if a reset interrupts it. The core applies a
transfer in one cycle.

Training after reset
~~~~~~~~~~~~~~~~~~~~

``CTRL`` resets to 0x6, so the engine does not train until firmware sets ENABLE. After a
core reset (``rst_core_n`` alone or with ``hresetn``), ``obs_ready`` rises as usual,
observations are accepted at the full rate and dropped, no page opens, no prefetch is
issued, and the trained and opened counters stay at 0. Feedback follows FB_ENABLE as in
normal operation. A write of 0x7 starts training with feedback and own-page replay on. A
write replaces all three bits, so a write of 0x1 starts training with feedback and own-page
replay off.

A write to ``CTRL`` takes effect at the ``clk_core`` edge at which the core applies the
transfer that carries it. An observation is judged by ENABLE and the source mask in force
after the edge at which it is taken, so one taken at that edge or later trains when it meets
the training conditions, and none taken before it does. The edge lies after the write's data
phase and before ``STATUS.CFG_PENDING`` next reads 0. OWN_REPLAY and ``WALK_BUDGET`` are read
later. OWN_REPLAY is read when a coarse lookup compares tags, so a trigger taken in the two
cycles before the edge can meet the old ENABLE and the new OWN_REPLAY. ``WALK_BUDGET`` is read
once, when a walker starts, from the sequencer's copy, which follows the register one edge
after the apply edge. A trigger taken in the four cycles before the edge therefore walks with
the new budget, and a walker that starts at the first edge after it still takes the old one.
A walker keeps the budget it took at its start, so a write applied later does not change a
running walk.

- ``rst_core_n`` alone does not change ``CTRL``. The configuration sent after the reset
  carries the value last written, so an engine that was training trains again as soon as
  ``obs_ready`` rises, without a write.
- ``hresetn`` alone returns ``CTRL`` to 0x6. The core drops ``obs_ready`` until the reset's
  configuration transfer has been applied, then accepts observations without training until
  ENABLE is written again. The core is not reset, so its counters keep their values, open
  pages stay open, and walkers, replay streams and the prefetch register finish the work they
  hold. Prefetches can therefore still be issued after ``obs_ready`` rises with ENABLE 0, but
  no new page opens.
- A write to ``CTRL`` whose address phase comes in the first ``hclk`` cycle after
  ``hresetn`` rises is held until the internal reset has ended. With the core out of reset
  (``STATUS.CORE_RESET`` 0), the reset's own transfer is loaded with the reset values
  (``CTRL`` 0x6) in the first ``hclk`` cycle after that. The held write is made in the next
  cycle, so it is carried by the following transfer. ``obs_ready`` can therefore rise with
  ENABLE 0, and training starts when the second transfer is applied.
- When ``rst_core_n`` is still low at that point, or rose less than two ``hclk`` edges before
  (``STATUS.CORE_RESET`` 1), no transfer is sent until the core reset has ended. The held
  write is then carried by the first transfer after the resets, or by a second one after a
  transfer of the reset values when the core reset ends one ``hclk`` edge after
  ``hresetn``'s. Both are applied before ``obs_ready`` rises, so training starts when it
  rises.
- A write made while a transfer is in flight is carried by the next transfer, and training
  starts when that one is applied.
- A transfer that ``hresetn`` interrupts can still be applied by the core at the edge at
  which the reset reaches it. The beats that the core can take in the two cycles after
  ``hresetn`` falls are then judged by that transfer, although ``CTRL`` reads 0x6.

The core's own copy of the configuration is loaded by each transfer. It is not seen at the
ports before the first transfer after a reset has arrived, because ``obs_ready`` and
``fb_ready`` stay low until then, so its reset value is not specified.

Release 1.0 reset ``CTRL`` to 0x7, so every source trained from the first observation after
reset. Release 1.1 changes only this reset value.

Memory BIST
-----------

A write of 1 to ``BIST_CTRL`` starts BIST in the core. A start while BIST is busy gets ERROR.
From the start:

1. ``obs_ready`` and ``fb_ready`` fall within two ``clk_core`` cycles of the start reaching
   the core, which at the rated clocks is before the write ends. Beats already in the intake
   registers, walkers, stream slots, page tables, queues and closes not yet written to the
   ring are discarded (the ring is cleared again after BIST). A discarded observation is
   counted as accepted but not as trained or opened. The slices hold their ``obs_`` and
   ``fb_`` ready low until they are initialized again. The issue stage discards its merge
   stage and every arriving ``rpl_`` beat, and keeps only the prefetch register, so a
   ``pf_ready`` held low does not delay BIST.
2. After 16 cycles every SRAM collar switches to its BIST port, and all 18 SRAMs run March
   C- at once: write 0 up; read 0, write 1 up; read 1, write 0 up; read 0, write 1 down;
   read 1, write 0 down; read 0. Words are all zeros or all ones.
3. BIST is done when every SRAM has finished (the 2048-word banks take 20,480 cycles and a
   few more). Each SRAM reports fail and its first failing address (the first read, in time,
   that did not match).
4. The engine then initializes as after reset, and raises ``obs_ready``. BIST leaves the
   AHB-Lite registers and the core's copy of the configuration as they were, so an engine
   that was training trains again without a write.

While BIST runs, ``BIST_CYCLES`` reads the cycles counted so far from the start. A write of
``BIST_CTRL`` that ``hresetn`` interrupts starts BIST when the write has reached the core
before the reset did, which can happen before the write's data phase has ended. After the
reset ``STATUS.BIST_BUSY`` then reads 1 from the fourth ``hclk`` edge after the reset, and
the run ends and reports as any other. When the reset reached the core first, nothing starts
and the results of an earlier run are kept.

A configuration write made while BIST runs is sent to the core as usual, and the engine
trains by the configuration in force when it raises ``obs_ready`` again. ``hresetn`` alone
while BIST runs returns the registers to their reset values and leaves BIST running to its
end.

Test mode
---------

With ``test_mode`` 1 every collar holds its SRAM disabled and returns read data from a
register that captures its inputs, so the logic on both sides of every SRAM is controllable
and observable in scan. With ``scan_en`` 1 the scan flops shift. Chains never mix clocks,
and the top's ``hclk`` flops have chains of their own. In capture (``test_mode`` 1,
``scan_en`` 0) the tester pulses ``clk_core`` and ``hclk`` in separate cycles, so no path
between the two clocks is captured.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two observations to one page in consecutive cycles
     - the second sees the page open and only updates it
   * - two slices open pages in one cycle
     - positions follow slice order
   * - a lookup and an update on one set
     - the lookup sees the set as before the write-back
   * - an update's write-back between a lookup's index read and its record read (the update
       started one cycle before the lookup, on its set)
     - the lookup loads the new record if its way still holds the same tag, and loads nothing
       if the way now holds another page
   * - a close update and a feedback update on one set
     - they run one after the other; with both waiting, the close goes first
   * - two close updates on one set
     - in the order of the closes
   * - a close of a page whose tag is in a way
     - that way is rewritten; a set never holds one tag twice
   * - feedback for a page not in the index
     - nothing changes
   * - a ring write and a walker read on one bank in one cycle
     - the write goes first, and the read follows with the new word
   * - two closes to one bank in one cycle
     - evictions' closes first, then forced closes, each round robin by slice
   * - a forced close and an eviction's close of other slices for one bank
     - the eviction's close goes first
   * - two walkers with pages for one slice
     - lowest walker first
   * - triggers from several slices in one cycle
     - round robin by slice; the others wait in the sequencer's trigger registers
   * - a forced close and an eviction in one slice and cycle
     - the eviction goes first
   * - a page due for a forced close while an eviction's close leaves the slice's close
       buffer
     - the forced close is decided in that cycle and joins the buffer once the eviction's
       close has left
   * - a record load with a line waiting in the ``rpl_`` flop
     - the flop's line goes first, then the new record's first line
   * - two streams with one line
     - the second copy is dropped by the duplicate filter if the first was issued within
       the last 32
   * - a configuration write while a transfer is in flight
     - the next transfer carries it
   * - a BIST start while BIST is busy
     - ERROR, nothing changes
   * - a core access while ``rst_core_n`` is low
     - ERROR

Internal blocks
---------------

.. list-table::
   :header-rows: 1

   * - module
     - parameters
     - ports
   * - ``tpf_sram``
     - ``ADDR_BITS``, ``DATA_BITS``
     - ``clk``, ``ce``, ``we``, ``addr``, ``wdata``, ``rdata``; instance ``u_macro`` of
       ``fakeram7_2048x39``, ``fakeram7_256x34`` or ``fakeram_256x64``, chosen by the sizes
   * - ``tpf_sram_collar``
     - ``ADDR_BITS``, ``DATA_BITS``
     - ``clk``, ``test_mode``, ``scan_en``, ``bist_sel``, functional ``ce``, ``we``, ``addr``, ``wdata``,
       ``rdata``; BIST ``bist_ce``, ``bist_we``, ``bist_addr``, ``bist_wdata``,
       ``bist_rdata``; instance ``u_sram`` of ``tpf_sram``
   * - ``tpf_clock_gate``
     - 
     - ``clk``, ``enable``, ``test_enable``, ``gclk``
   * - ``tpf_sync``
     - ``WIDTH``
     - ``clk``, ``rst_n``, ``d``, ``q``; two flops a bit
   * - ``tpf_reset_sync``
     - 
     - ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``; asynchronous assert, two-flop
       release; in test mode the output follows the input
   * - ``tpf_bist_engine``
     - ``ADDR_BITS``, ``DATA_BITS``
     - ``clk``, ``rst_n``, ``start`` (pulse), ``done`` (held until the next start), ``fail``,
       ``fail_addr``; memory side ``mem_ce``, ``mem_we``, ``mem_addr``, ``mem_wdata``,
       ``mem_rdata``; one March C- run over one SRAM
   * - ``tpf_bist_slice``
     - 
     - ``clk``, ``rst_n``, ``scan_en``, ``bist_start``, ``bist_done``, ``bist_fail[3:0]``,
       ``bist_fail_addr[31:0]``, ``bist_sel`` (high from start to done); for each of
       ``idx0_``, ``idx1_``, ``rec0_``, ``rec1_``: ``ce``, ``we``, ``addr[7:0]``, ``wdata``,
       ``rdata`` (34 or 64 bits)
   * - ``tpf_bist_top``
     - 
     - ``clk``, ``rst_n``, ``scan_en``, ``start`` (pulse from the core registers), ``busy``, ``done``,
       ``cycles[15:0]``, ``fail[17:0]``, ``fail_addr[197:0]`` (11 bits an SRAM, SRAM *n* at
       ``[11n+10:11n]``), ``quiesce`` (high from start until ``reinit``), ``reinit`` (pulse
       when BIST ends); ``slice_start[3:0]``, ``slice_done[3:0]``, ``slice_fail[15:0]``,
       ``slice_fail_addr[127:0]``; ``ring_sel`` and for ``even_`` and ``odd_``: ``ce``,
       ``we``, ``addr[10:0]``, ``wdata[38:0]``, ``rdata[38:0]``
   * - ``tpf_core_regs``
     - 
     - on ``clk_core``: the core end of the register crossings, the counters and the
       configuration outputs ``cfg_enable``, ``cfg_fb_enable``, ``cfg_own_replay``,
       ``cfg_source_mask[63:0]``, ``cfg_walk_budget[3:0]``, ``cfg_valid``; event inputs
       ``ev_accepted``, ``ev_trained``, ``ev_opened[2:0]``, ``ev_trigger``, ``ev_fine[2:0]``,
       ``ev_issued``, ``ev_duplicate``, ``ev_drops[4:0]``, ``ev_feedback``, ``core_ready``;
       BIST ``bist_start`` out and the results of ``tpf_bist_top`` in; ``scan_en`` for its
       clock gates
   * - ``tpf_ahb_regs``
     - 
     - on ``hclk``: the AHB-Lite slave, the registers and the ``hclk`` end of the crossings;
       ``scan_en`` for its clock gates
