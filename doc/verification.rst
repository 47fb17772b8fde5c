Verification
============

The top-level testbench ``tpf_tb`` drives every port of ``tpf_top`` and checks it against
a reference model, the SystemVerilog class ``tpf_model`` (package ``tpf_model_pkg``). Both
follow the interface specification alone and take nothing from the RTL but the top's port
list. The bench has one build and a run for each ``+test=`` value below. Every run ends with
``BENCH PASS`` only when it reached its end with no error. A watchdog on the core clock ends
a run that stalls and prints what was still queued.

Bench and reference model
-------------------------

``clk_core`` runs at ``+period_ns`` and ``hclk`` at 2.0 ns (``+hclk_period_ns`` changes it).
Both resets fall just after time 0, so that they have an edge to act on from a random start
state. Inputs are driven at the falling edge or through non-blocking assignments, and
outputs are sampled at the rising edge. The bench draws its random numbers from its own
generator (``+seed``), so a run repeats in every simulator.

The model mirrors what the specification makes visible: the reservation count and the
4,096-word ring, the 12 open pages of every slice with their offsets and LRU order, and the
index and record words of both ways of every set. For each accepted observation it applies
the intake, page table, eviction, forced close, ring write and close update rules, and for a
coarse lookup that hits it returns the trigger's expected replay:

- the trigger page's own record less the trigger line, at depth 0, when its confidence is
  above 0 and ``OWN_REPLAY`` is set;
- the walk from the entry's position, with the lap check, skipping words that are not
  current and ending at the count, at 4,096 behind it or at ``WALK_BUDGET`` pages;
- for each page sent, its record at depth 1, 2 or 3 when its entry hits with confidence
  above 0.

Feedback updates the model's confidence as the specification states. Two rules decide how
closely a trigger is checked.

- A trigger is *line-exact* when the engine has been idle for 32 cycles (no observation,
  feedback or prefetch) and the model finds no race of its own (a ring write or close
  update of the same observation inside the walk). Every expected line must then appear
  with the expected confidence and depth, each page's lines in recorded order, and nothing
  else may appear. A line may be missing only when the same line was issued within the 32
  beats before the trigger or during it, and such lines must match the duplicates counter.
  The own page's first line must come by cycle 9 and, for a trigger with no own lines, the
  next page's first line by cycle 14 (cycle 0 being the observation's handshake). Streams
  of one slice must take turns: between two lines of a stream, another stream of the same
  slice may give at most two lines (its first line and its turn), and two more for each
  line of the first stream that the duplicate filter removed.
- Otherwise a prefetch must be *legal*: a line that some record has held since the last
  index sweep, confidence 1 to 3, and depth 0 only for a page that opened on a miss.

Some directed cases send several observations within a few cycles on purpose. Such a
*batch* is checked line by line as a whole: every trigger in it must give exactly the
model's lines, in any interleaving across pages, and the latency limits are not applied.
Batches are built so that no ring write or close update of one observation can reach
another one's walk or sets, and so that no queue, walker or stream slot can overflow.

Always checked:

- a prefetch never repeats one of the 32 before it, and a held ``pf_*`` beat does not change
  before ``pf_ready``;
- ``pf_valid`` is low while ``rst_core_n`` is low, judged 1 ps after ``rst_core_n`` falls or
  ``pf_valid`` rises and at every ``clk_core`` edge, so no beat is handed over in a core
  reset, that of power-up included;
- ``obs_ready`` and ``fb_ready`` fall with ``rst_core_n``, stay low through it and in the
  first cycle after;
- ``hreadyout`` is high while ``hresetn`` is low, and control outputs are never unknown
  after reset;
- every AHB-Lite transfer that needs no core has exactly one wait state, an OKAY cycle
  with ``hreadyout`` low, and ends OKAY or with the two-cycle ERROR response after it;
- a core access whose address phase is taken while ``rst_core_n`` is low, or at the first
  three ``hclk`` edges after it rises, ends with ERROR after one wait state;
- reserved bits of ``CTRL``, ``WALK_BUDGET``, ``STATUS``, ``BIST_FAIL`` and ``BIST_ADDR``
  read as 0.

Transfers taken in the first three ``hclk`` edges after ``hresetn`` rises are exempt from
the wait-state count, since the specification lets them wait for the internal reset.
Counters are read back and compared with the bench's own counts (accepted, trained,
opened, issued, feedback), and in line-exact runs also with the model's triggers, fine
lookups, duplicates and drops.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it checks
     - finding or case
   * - ``workload``
     - 4,000 cycles with ``obs_valid`` always high over eight page loops and noise, a cache
       model that turns prefetched lines into hits and useful, late and useless feedback.
       Prints ``obs_accepted_per_kcycle`` and the window as ``workload_start_ns`` and
       ``workload_end_ns``. Every prefetch legal, no stall of ``obs_ready``.
     - throughput, activity for power
   * - ``latency``
     - Eight line-exact triggers, one of each kind from every slice: a page with its own
       lines, and a page whose record holds only its trigger line. Each walks its own four
       pages. Prints ``first_prefetch_cycles`` (worst case), fails above 14. Then four
       triggers with ``pf_ready`` random, so that replay lines back up behind record loads,
       and ten-line records in all 12 page-table entries of every slice, trained with
       repeated lines, ten triggers covering all 48 pages.
     - R4
   * - ``feedback``
     - A trigger page and four later pages over seven passes. Useful and late feedback
       raise, useless lowers to 0 and saturates, dropped and feedback for an unknown page
       change nothing, feedback is ignored with ``FB_ENABLE`` 0. The useless page stops
       while the trigger page's own lines go on, and a trigger page at 0 still walks.
       ``WALK_BUDGET`` 1 and 0 (drop counted), ``OWN_REPLAY`` 0, ``ENABLE`` 0, source mask
       and non-demand observations. One later page shares the trigger page's set, so that
       its entry is trained in way 1. Before every checking pass 41 fresh lines go
       through the duplicate filter, so that the pass's lines are issued and checked rather
       than excused as duplicates. Then, in every slice, feedback for a page not in the
       index, useless feedback for a page at confidence 1 in the next cycle, and a trigger on
       that page 1 to 8 cycles after the first feedback: the trigger's own lines must stop
       exactly two cycles later when the first feedback is on the page's set than when it is
       on another set, because the set stays locked to its cycle A+2.
     - R3
   * - ``loop``
     - Twenty pages in one slice, three passes with prefetch hits: coverage of the third
       pass at least that of the second. Pages from two slices interleaved, one slice
       evicting twice as fast: walk depths follow the miss order. A page reopened 1 to 6
       cycles after the observation that evicts it, then a second page in its set: later
       triggers use its newest position only. Feedback at every distance from 3 cycles
       before to 4 after its page's close, in every slice: no update lost. Two closes on one
       set in consecutive cycles.
     - R1, R2, R5
   * - ``ring_wrap``
     - Over 8,200 opens. A page held open from position 8,192 is closed by force and its
       walk replays the pages after it. A walk passes position 12,288, still open, whose
       slot holds that page's word from the previous lap. Triggers whose entries point two
       laps back end at the lap check. A page closed at 8,190 and triggered again as it
       reopens at 12,286, so that its entry's 12-bit position is one behind the count and
       the rebuilt *P* is its own unwritten position.
     - R9, R14, forced close
   * - ``contention``
     - 64 recorded pages, then 1,500 cycles of back-to-back misses and feedback with
       ``pf_ready`` random and held low for 300 cycles. Everything drains, drops are
       counted, no duplicates, and line-exact triggers pass afterwards.
     - queue, flop, walker and slot drops
   * - ``ahb``
     - Reset values read during initialization, read and write of every configuration
       register, pipelined write then read, ERROR on writes to read-only registers, reads
       of ``BIST_CTRL``, unmapped addresses, byte, halfword, doubleword and unaligned
       accesses, IDLE and unselected transfers, ``STATUS`` bits, counters, core accesses
       during a core reset. All-ones writes to ``CTRL`` and ``WALK_BUDGET`` read back with
       reserved bits 0. ``CTRL`` and ``WALK_BUDGET`` written during another write's
       transfer, and a trigger at each offset from the next transfer's apply edge: which
       ENABLE, OWN_REPLAY and budget each trigger met.
     - R6, S2, S4, E5
   * - ``resets``
     - One entry in every set of every slice, then a core reset: none is replayed. Core
       reset alone at 8 cycles in mid-traffic, configuration kept and resent
       (source mask), a write during a core reset and a core reset during a configuration
       transfer. ``hresetn`` alone at 4 cycles in mid-traffic, the engine keeping its pages,
       index and ring, a write in the first ``hclk`` cycle after. Both resets together.
       Each reset in each cycle of a counter read, and a read in the first cycle after
       each reset (ERROR after a core reset). Test mode with ``scan_en`` 0 between two
       pairs of resets: registers, handshakes and page-table counters as in functional
       mode, prefetch contents unchecked because the SRAMs are bypassed. A core reset
       falling between edges while a beat waits with ``pf_ready`` low. Then every
       crossing (configuration transfer, counter read, BIST start, ``BIST_CYCLES`` read)
       under each reset alone and both together at minimum length, each with an access in
       the first free cycle after, and a configuration transfer under each reset while BIST
       runs.
     - R6, R7, R8, S2, S4, reset lengths
   * - ``bist``
     - BIST started with ``pf_ready`` held low, a prefetch waiting, feedback and
       observations held valid. All 18 SRAMs pass, ``BIST_CYCLES`` is printed as
       ``bist_cycles`` (20,480 to 25,000), the waiting beat is delivered unchanged and
       nothing else, and the engine trains again. The counters keep their values across
       BIST, and the pages replayed before BIST replay again in full, since BIST empties
       the duplicate filter. ``BIST_FAIL``, every ``BIST_ADDR`` and ``BIST_CYCLES`` read
       the same after that traffic.
     - R10, S1
   * - ``bist_fault``
     - A fault planted in every one of the 18 SRAMs: stuck bits in the odd ring bank (two,
       so that the first failing read in time is not the lowest address), every index way 0
       and every record way 1, and coupling faults in the even ring bank, every index way 1
       and every record way 0, which only a down element finds. ``BIST_FAIL`` and every
       ``BIST_ADDR`` are read back.
     - memory BIST
   * - ``release``
     - Counter reads taken at the first, second and third ``hclk`` edge after
       ``rst_core_n`` rises, with the release at three phases of ``hclk``: ERROR, ERROR,
       then the cleared value. After ``hresetn``, a write and two reads starting at each of
       its first three edges are held and then made. A ``CTRL`` write held across both
       resets, with ``rst_core_n`` released after it and on both sides of the edge at which
       ``STATUS.CORE_RESET`` clears, and ``hresetn`` in each core cycle of a transfer's
       flight.
     - S2, reset release, E4, E6
   * - ``collisions``
     - Batches: twelve triggers in twelve cycles whose walks all send pages to slice 0, so
       that every walker is busy and they take turns at one fine lookup flop; fine lookups
       behind close updates at eight distances; a coarse lookup behind a close update of
       its own slice, in every slice at four distances; four evictions behind four coarse
       lookups, which fill a close update queue exactly. Then a close that takes over a
       way 0 to 4 cycles before a trigger on the way's old page, checked as legal. Last,
       useful feedback for sixteen pages of slice 0 at confidence 1, one beat a cycle,
       which overflows the slice's feedback queue: each page's own-page replay must show 1
       or 2, and as many pages at 2 as beats were accepted less the drops counted.
     - walker, queue and set arbitration

The fault run takes the SRAM models' own plusargs for *N* = 0 to 3:

- a stuck read bit, ``+fault<N>_path``, ``_addr``, ``_bit`` and ``_value``;
- an idempotent coupling fault, ``+coupling<N>_path``, ``_aggressor_addr``, ``_aggressor_bit``,
  ``_victim_addr``, ``_victim_bit`` and ``_value``. A write that takes the aggressor cell
  from 0 to 1 sets the victim cell to the value. The aggressor must lie above the victim in
  the same SRAM, and the model refuses any other placement.

A path names every SRAM whose instance path ends with it at a name boundary, as the models
match it, so one fault can be planted in many SRAMs. The bench works out the expected
``BIST_FAIL`` bits and first failing addresses by walking the six March C- elements of the
interface specification, in their order, over the cells that the faults name. A stuck 1
first fails in the second element and a stuck 0 in the third, both going up. A coupling
fault of value 1 whose aggressor is above its victim changes nothing until the fourth
element, the first going down, writes the aggressor and then reads the victim. Its
aggressor is kept below the top address, so that a down element that stops after one
word never reaches it. Its entry is:

.. code-block:: text

   +test=bist_fault
   +fault0_path=u_history.u_ring_odd.u_sram.u_macro +fault0_addr=255 +fault0_bit=13 +fault0_value=0
   +fault1_path=u_history.u_ring_odd.u_sram.u_macro +fault1_addr=1000 +fault1_bit=7 +fault1_value=1
   +fault2_path=u_record.u_way1.u_sram.u_macro +fault2_addr=170 +fault2_bit=45 +fault2_value=1
   +fault3_path=u_index.u_way0.u_sram.u_macro +fault3_addr=85 +fault3_bit=30 +fault3_value=1
   +coupling0_path=u_index.u_way1.u_sram.u_macro +coupling0_aggressor_addr=200
     +coupling0_aggressor_bit=5 +coupling0_victim_addr=60 +coupling0_victim_bit=20 +coupling0_value=1
   +coupling1_path=u_record.u_way0.u_sram.u_macro +coupling1_aggressor_addr=190
     +coupling1_aggressor_bit=58 +coupling1_victim_addr=33 +coupling1_victim_bit=9 +coupling1_value=1
   +coupling2_path=u_history.u_ring_even.u_sram.u_macro +coupling2_aggressor_addr=1500
     +coupling2_aggressor_bit=36 +coupling2_victim_addr=700 +coupling2_victim_bit=2 +coupling2_value=1

Every SRAM then fails, at its first failing address:

.. list-table::
   :header-rows: 1

   * - SRAMs
     - faults
     - first failing address
   * - odd ring bank
     - stuck 0 at 255, stuck 1 at 1,000
     - 1,000
   * - even ring bank
     - coupling from 1,500 to 700
     - 700
   * - every index way 0
     - stuck 1 at 85
     - 85
   * - every index way 1
     - coupling from 200 to 60
     - 60
   * - every record way 0
     - coupling from 190 to 33
     - 33
   * - every record way 1
     - stuck 1 at 170
     - 170

No SRAM holds both kinds of fault, because a stuck bit always fails before a coupling
fault and would hide it.

A run of ``bist_fault`` without any fault fails, as does one whose fault the SRAM model
cannot plant.

Results on the RTL
------------------

All runs were built once in Verilator (``--binary --timing``), as sign-off builds the
bench, and run from the project root with ``+period_ns=1.176``. Times are wall-clock
seconds of the run alone on a loaded machine.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 12 52

   * - run
     - result
     - core cycles
     - seconds
     - figures and notes
   * - ``workload``
     - pass
     - 6,515
     - 0.4
     - ``obs_accepted_per_kcycle`` 1000, 1,265 prefetches issued
   * - ``latency``
     - pass
     - 5,319
     - 0.3
     - ``first_prefetch_cycles`` 14 (own page 9, next page 14), 22 triggers line-exact
   * - ``feedback``
     - pass
     - 12,088
     - 0.7
     - 22 triggers line-exact, 64 lock cases
   * - ``loop``
     - pass
     - 27,011
     - 1.4
     - 65 triggers line-exact
   * - ``ring_wrap``
     - pass
     - 10,862
     - 0.6
     - 8,224 opens
   * - ``contention``
     - pass
     - 5,002
     - 0.3
     - 684 drops and 146 duplicates counted
   * - ``ahb``
     - pass
     - 13,564
     - 0.7
     - 12 triggers line-exact (release 1.5)
   * - ``resets``
     - pass
     - 78,826
     - 3.7
     - release 1.5
   * - ``bist``
     - pass
     - 26,550
     - 1.4
     - ``bist_cycles`` 20,502
   * - ``bist_fault``
     - pass
     - 24,639
     - 1.3
     - 10 stuck bits and 9 coupling faults in 18 SRAMs, all reported
   * - ``release``
     - pass
     - 17,714
     - 1.2
     - see below (release 1.5)
   * - ``collisions``
     - pass
     - 28,032
     - 1.8
     - 44 triggers line-exact

The twelve runs took 10 to 13 seconds together before release 1.5. With its directed tests
the ``ahb``, ``release`` and ``resets`` rows above come from sign-off's own build (``signoff
run signoff/tpf_top.toml --only lock,design,bench``), which measured 13.0 and, on the final
bench, 10.7 seconds of simulation for all twelve runs, inside the 40 seconds allowed. The
feedback queue case that release 1.5 added to ``collisions`` takes it to 28,879 core cycles
in the four-state simulator (``make port-transcripts``); its other rows are unchanged.

``release`` first failed on one check. A counter read whose address phase was taken at the
second ``hclk`` edge after ``rst_core_n`` rose was answered (OKAY after six wait states), at
each of the three release phases, where the AHB-Lite registers section of the interface
specification asks for ERROR in the first two ``hclk`` cycles. The register slave looked at
the synchronized core reset one edge after the address phase. It now registers that state
with the address phase, and the run passes.

Coverage and mutants
--------------------

Sign-off's coverage and mutant checks run all twelve runs. Figures are for the design's own
lines and branches, and for the mutant draw of sign-off's default seed, from the whole
sign-off runs of each level in release 1.5's run (``runs/release_1v5.rst``). Both grades
gave the same figures and the same survivors, since their RTL is one.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
     - survivors, each killed by a project check
   * - ``tpf_top``
     - 100 % (1,018 of 1,018)
     - 99.8 % (569 of 570, 2 points excluded)
     - 28 of 30 (three more proved equivalent)
     - 18 of 20
     - 5, 12, 90, 105
   * - ``tpf_slice``
     - 100 % (465 of 465)
     - 99.7 % (290 of 291)
     - 29 of 30 (two more proved equivalent)
     - 16 of 20 (one more proved equivalent)
     - 8, 97, 98, 107, 110

The branch not reached at either level is the hold arm of the SRAM collar's capture
register (``if (test_mode)``, ``tpf_sram_collar.v`` line 70). Its clock gate opens in test
mode or with ``scan_en``, and no bench run raises ``scan_en`` outside test mode.

The two points excluded at the top are the hold of the fine lookup flop's data in the
sequencer when the flop is full. A slice's fine lookup ready is low only while it initializes, and
both a core reset and BIST clear the flop first, so no input reaches it.

Four checks were written for mutants that had survived, and each was seen to fail on a
copy of the RTL carrying its mutant:

- the stream slots' round-robin pointer with bit 1 stuck at 0, which keeps serving two
  streams while a third waits, fails the turn-taking check in ``loop``;
- a ring BIST engine whose running flag is inverted reports done soon after the start and
  marches on at half speed, so it records a failure from functional read data once BIST
  has ended. The results read again at the end of ``bist`` show it in ``BIST_FAIL`` and
  ``BIST_ADDR``. Since release 1.3 the ring engines' clock gate closes when BIST ends, so
  the engine no longer reads functional data afterwards, and the mutant survived again
  (top mutant 105 below);
- the index set lock without its cycle A+2 term lets a feedback update start right after
  a missing one on its set, one cycle too early, which the lock cases of ``feedback`` see;
- a slice BIST engine whose down elements stop after one word (the test ``addr_q == 0``
  of ``last_word`` inverted in index way 1's engine) passes ``bist``, but in
  ``bist_fault`` it never writes the index way 1 aggressors going down. Every index way 1
  then reads as passing, with ``BIST_ADDR`` 0 where 60 is expected. The same change in the even ring bank's
  engine and in record way 0's engine fails on the even ring bank and every record way 0.

Survivors of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's default draw left eleven survivors in release 1.4's run, six at the slice and five
at the top. Two of them are one expression, the feedback queue's shift, drawn in different
entries. Each survivor is kept as a patch to a copy of the RTL under
``tests/cases/mutant_<level>_<number>``. Sign-off's bench now kills the feedback queue pair.
The other nine change nothing that the top's ports show in a run, or need more than a run
can give, and a check of the project's own kills each of them.

.. list-table::
   :header-rows: 1
   :widths: 7 6 37 35 15

   * - level
     - number
     - change
     - killing test
     - kind
   * - slice
     - 8
     - room test of the close buffer for forced closes stuck at 1, so a forced close is
       decided while the buffer holds a close
     - slice close stimulus: ``page 0 opened again``
     - project check
   * - slice
     - 97
     - coarse lookup queue not cleared by reset
     - coarse lookups after reset, with a lookup queued during reset: ``lookup 1 started
       with 0 requested since reset``
     - project check
   * - slice
     - 98
     - slice BIST engine gate open in every cycle
     - gates in traffic, ``workload``: ``u_slice0.u_bist open in``
     - project check
   * - slice
     - 100
     - feedback queue entry 1 keeps its value on a push to a full queue, and takes the one
       above in any other cycle that opens its gate
     - ``collisions``: ``feedback queue overflow: 9 pages raised, but 16 beats were
       accepted``
     - sign-off's bench
   * - slice
     - 107
     - record way 0's March engine writes every word twice in its first element
     - March sequence, ``bist``: ``operation 1``
     - project check
   * - slice
     - 110
     - index way 1 never seen as free when a close update chooses its way
     - close update way, ``resets`` in test mode: ``write of way 0 (valid 1), the words read
       give way 1``
     - project check
   * - top
     - 5
     - bit 29 of the trained counter stuck at 0
     - trained counter carry, ``workload`` with the counter preset: ``no carry into bit 29``
     - project check
   * - top
     - 12
     - slice 3's BIST done flag toggles while it is held
     - slice BIST done, ``workload``: ``done high with no start since reset``
     - project check
   * - top
     - 90
     - walker 0's clock gate stays open while the walker is idle with depth 1
     - gates in traffic, ``workload``: ``walker 0 open in``
     - project check
   * - top
     - 93
     - slice 0's feedback queue entry 2, as slice mutant 100
     - ``collisions``: ``feedback queue overflow: 8 pages raised, but 16 beats were
       accepted``
     - sign-off's bench
   * - top
     - 105
     - the odd ring bank's March engine reads its running flag inverted, its hold
       included, so it reports done at once and marches at half speed
     - March sequence, ``bist``: ``done after 0 of 20480 operations``
     - project check

The feedback queue mutant keeps an entry where a full queue that is pushed without a pop
must move down, so the entry's own beat is applied twice and the beat above it is lost. Only a
full queue shows it, and no earlier run filled one while its results were checked line by
line. The new case in ``collisions`` pushes sixteen beats into slice 0's queue, which
drains at most every other cycle because each hit writes back two cycles later. Five are
dropped. The mutant leaves pages at 3 and too few at 2.

Survivors of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6's RTL moves sign-off's draw where it changed. In the stage-by-stage build of the
release (``runs/release_1v6.rst``) the slice's draw left survivors 97, 98, 107 and 110, all
of the control draw, and the top's left 5, 9 and 13 of the full draw and 90 and 106 of the
control draw, the same in both grades. Slice 8 and 100 and top 93 are no longer survivors.
Top 13 and 106 are release 1.4's top 12 and 105 under new numbers (slice 3's BIST done flag
inverted, and the odd ring bank engine's running flag inverted), which the cases above kill.
Top 9 is new: walker 5's budget register reads bit 0 inverted. Only a walk on walker 5 whose
count reaches the budget shows it, and no run starts six walks at once with such pages.

.. list-table::
   :header-rows: 1
   :widths: 7 6 37 35 15

   * - level
     - number
     - change
     - killing test
     - kind
   * - top
     - 9
     - walker 5's budget register read with bit 0 inverted
     - walker budget, ``workload``: ``FAIL walker budget ... gen_walker[5]``
     - project check

Project checks
~~~~~~~~~~~~~~

``scripts/mutant_checks.sv`` is bound into the design and run with the bench's own
stimulus, two-state from a random start as sign-off runs the bench. ``make mutant-checks``
runs it in ``workload``, ``bist`` and ``resets`` on ``rtl/``, and a slice stimulus of its own
(``scripts/slice_close_tb.sv``). A run fails when the bench fails, a check prints ``FAIL``,
or a check gives no summary. Each rule comes from the interface specification or the
plan's power model:

- Walker budget, bound to every walker. After an edge of the walker's clock at which it
  was idle, its budget register holds the budget that the sequencer gave at that edge, so
  that a walk keeps the budget of its start.
- March sequence, bound to every BIST engine. March C- at one operation a cycle, the first
  within four cycles of the start, done within eight cycles of the last and never before
  it. Only written data is compared, since a read's expected value is internal.
- Slice BIST done, bound to each slice's controller. The slice link's done flag is low from
  reset until a start, then rises once and stays high until the next start or reset.
- Coarse lookups, bound to each slice's index. A coarse lookup starts only for a trigger
  candidate taken since the core reset. No run resets the core in the cycle in which a
  lookup waits for the banks, so with ``+preset_coarse_queue`` the check puts one lookup
  into the queue while the initial reset is held.
- Trained counter, bound to the core registers. With ``+preset_trained_counter`` the
  counter is moved to 32 below 2^29 after the 64th training observation and moved back
  after another 512, and it must have carried into bit 29 in between. The bench reads the
  counters after that, so its own count still holds.
- Gates in traffic, bound to the top, with ``+check_gates_in_traffic``. From the first cycle
  with ``obs_ready`` high, in cycles without reset, BIST or test mode, the BIST engines'
  and BIST controller's gates stay shut, because those registers change only in reset and
  BIST. A walker's gate may be open in no more cycles than the walker is busy, a trigger
  waits for a walker, and one more for each walk, in which its depth returns to 1. In
  ``workload`` the walkers were open in at most 1,790 of 4,462 cycles, against 4,462 for
  mutant 90.
- Close update way, bound to each slice. A close update writes the way that holds the
  page's tag, else an invalid way (way 0 first), else the way whose recently used bit is
  0, judged against the two words read in its cycle A wherever the rule names one way.
- Slice close. A slice alone, its links driven as the sequencer drives them, with
  ``close_forced_ready`` held high (the sequencer's forced close register empty). The close
  link is held not ready while the slice holds the close of an eviction, and a page is then
  made exactly 2,048 positions old, the forced close distance, with the next page one
  short of it. Its forced close must wait until the held close leaves, so an observation
  of the page in between appends and the page's close carries three lines. We ran it
  once with the distance patched to 2,049: the page was not closed and the run failed,
  so the stimulus sits at the distance itself.

Mutant 110 needs a set whose way 0 is valid and not recently used while way 1 is invalid.
In functional mode no input reaches it. The sweep invalidates both ways together and
nothing else invalidates an entry. The first close of a set takes way 0 and sets its
recently used bit, and only a close that takes way 1 clears that bit, which leaves way 1
valid. We first tried to prove the mutant equivalent. The equivalence checker compares the
SRAM macros at their pins, with their read data free, so ``make mutant-proof
MUTANT_PROOF=slice_110`` ended with a difference (run record Equivalence of surviving
mutants). In test mode, though, the index reads come from the collars' capture registers,
and the test mode part of ``resets`` gives a close update such words in three of the four
slices. The close update way check sees the mutant write way 0 there. The directed cases
that release 1.5 added to ``resets`` keep that traffic (``make mutant-kills`` passed on the
merged bench), and ``make mutant-kills`` fails if the case is no longer rejected.

The checks have limits, which we note here:

- The walker rule is a count over the run. A gate that opens in other cycles than the
  rule's, but no more often, passes. Gates other than the BIST engines' and the walkers'
  are not judged.
- The coarse lookup check and the counter check rest on presets, not on states that the
  bench reaches.
- No run of the bench reaches a slice that holds an eviction's close while its close
  link is not ready and a page of it is stale, one of the states in which mutant 8
  decides early. Sign-off's ``ring_wrap`` run catches the mutant in the draws of releases
  1.7 and 1.8, in which it also decides with a forced close at the head of the buffer. What the ports
  show in the first state depends on the cycle in which the sequencer takes the held
  close, which the specification does not give at the slice link, so that state is
  checked at the slice's pins.
- In four states, without a random start, mutant 97 also drives ``pf_valid`` unknown in
  every run and mutant 100 in ``contention``, from queue entries that were never written.
  Sign-off's two-state bench does not see that.

``make -j 4 mutant-kills`` runs the project checks and the ``collisions`` run on ``rtl/``,
then every killed case on its patched copy, each of which must fail with the line in
``scripts/mutants.mk``. On a shared machine it took 62 seconds, and 59 seconds with
``GRADE=1ghz``, whose design descriptions give the 1 GHz clock. CI runs it in the 1 GHz
grade's function lane.

Patches follow the RTL's lines and are made again when it changes. In slice mutant 8 the
close room condition is a free forced close register at the sequencer and a close buffer
that is empty or holds only an eviction's close that leaves, and the mutant replaces the
buffer's empty term, ``!buffer_occupied[0]``, with ``1'b1``, which is sign-off's draw of
the RTL of releases 1.7 and 1.8. In top mutants 12 and 93 the slices' parameter list carries the
mutant's parameter. The slice stimulus drives ``close_forced_ready`` high.

Sign-off judges only from its bench, so its figures still count the mutants that project
checks kill as survivors (the table above, from release 1.5's run). Before that run,
``signoff run signoff/tpf_slice.toml --only lock,design,bench,mutants -j 4`` at 13a567d and
the same run of the top at 4933069 gave the same figures and survivors with the new
``collisions`` case.

Close path under ring bank contention
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A page is closed by force once its position is 2,048 behind the reservation count, and the
interface specification bounds what follows (Page table, Forced close timing). A forced
close waits at most 103 cycles at the sequencer, and every close, forced or not, is written
at most 3,571 positions behind the count, so none comes near the 4,096 at which the ring
skips it. ``make close-ring`` checks these bounds at the ring itself. It runs
``scripts/close_ring_tb.sv``, the engine alone, trained from the first observation, with
one observation a cycle, from a random two-state start at the grade's clocks. A monitor
bound into ``tpf_top`` follows every close:

- each close that a page table decides must leave its slice on the close link, in the
  order decided, with its page, position and line count unchanged;
- it must reach the sequencer less than 4,096 positions behind the count;
- its word ``{page, position[12], count}`` must be written at the ring bank's pins into its
  slot at most 3,571 positions behind the count, and never 4,096 or more behind, where the
  slot already belongs to the next lap;
- a forced close must be decided at least 2,048 behind the count, and wait at most 103
  cycles at the sequencer after the first cycle in which it could be written;
- a walk must send exactly the pages that a shadow of the ring, kept from the closes,
  gives for the slots after its trigger page, at depths 1, 2 and 3 in turn. The shadow
  counts a word as current only if it was written for that very position, so a slot
  whose close was skipped is not current a lap later, even where the ring's lap bit
  matches.

A close lost anywhere fails with its slice, page and position. ``obs_ready`` and ``fb_ready``
must stay high after initialization. Each run prints the peak occupancy of the close
buffers and, for forced closes, the distances behind the count at the decision, the worst
at the sequencer and at the ring write, and the worst wait at the sequencer.

The pile workloads lay out their whole stream in advance with a model of the page tables
and the close path in the bench, and the distances measured on the engine must equal the
model's. The model's forced close distance is not read from the RTL but measured first: a
probe page opens alone in one slice while the other slices open new pages, until the
monitor sees it closed by force, and the model takes the distance at which it closes the
probe in the same cycle. The streams so meet a pile when it falls due, at whatever distance
the page tables use, and the same workload runs on the old distance and the new one.

.. list-table::
   :header-rows: 1

   * - run
     - workload
   * - ``stride``
     - twelve pages of slice 1 at consecutive positions, then a new page of slice 0 every
       cycle (hits), so that slice 0 evicts in every cycle to the two banks in turn while
       slice 1's pages go stale and are closed by force, to 4,000 opens
   * - ``stride_three``
     - as ``stride``, with twelve idle pages in each of slices 1, 2 and 3, interleaved
   * - ``stride_array``
     - as ``stride_three``, with one line in each page of runs of 256 pages 16 KB apart in
       slice 0, and one to three lines in each idle page
   * - ``review_case``
     - review row V4: slice 1 evicts twelve pages in twelve cycles while slice 2's pages are
       closed by force, all on one bank
   * - ``hot_sixth``
     - review row M1: one page X of slice 0 touched after every five new pages of slice 0,
       one observation a cycle and every one a hit, to 4,160 new pages. X must be closed by
       force from 2,048 to 3,571 behind the count, its ring word written, opened again at
       its next touch, and the pages opened counter must rise by the new pages and X's
       reopenings
   * - ``hot_second``
     - as ``hot_sixth``, with X touched after every new page
   * - ``pile_bank``
     - twelve pages of slice 2 at positions of one parity, two apart, go stale together and
       are closed by force one after another, while the other slices evict pages of that
       parity in every cycle in which one of them waits
   * - ``pile_runs``
     - as ``pile_bank``, with slice 2 touching its stale pages and evicting its own newer
       pages in the cycles in which it would decide
   * - ``pile_mixed``
     - twelve pages of slice 2 at consecutive positions, so that their forced closes
       alternate between the banks, while one other slice keeps pages of the pile's parity,
       one of the other parity and the third turns from one to the other in time for each
       close
   * - ``pile_walk``
     - ``pile_mixed``, then for the pile's last two closes, at positions *q*, pages a lap
       later: W at *q* + 4,095 and V at *q* + 4,097, both closed before the walk, and Z at
       *q* + 4,096 in slice 2, still open. A miss on W with ``WALK_BUDGET`` 1 must skip Z's
       slot, send V at depth 1 and prefetch V's line at depth 1
   * - ``pile_search``
     - piles of 4 to 12 pages of one parity, now and then full piles of that parity in other
       slices, and a random mix of evictions that hold the waiting close's bank, other
       evictions, fills, touches and the pile slice's own evictions; seeds 1 to 4
   * - ``stress``
     - three rounds that end 100 to 160 opens past the forced close distance (about 2,200
       opens), each with a random set of idle slices holding 1 to 12 pages while the others
       evict at 70 to 100% of cycles, with touches and misses that start walks; seeds 1, 2
       and 3

There are five bad cases, each a patch to a copy of the RTL:

- ``tests/cases/close_ring_round_robin`` puts evictions' closes and forced closes under one
  round robin by slice at each bank. In ``stride`` slice 0 then loses bank turns, and the
  monitor must report its dropped evictions.
- ``tests/cases/close_ring_busy_slice`` puts back release 1.6's close room condition (an
  empty buffer), and ``hot_sixth`` must report X still open 4,1xx behind the count.
- ``tests/cases/close_ring_pile_late`` closes pages by force only 4,060 behind the count,
  and ``pile_bank`` must report a forced close skipped at the ring.
- ``tests/cases/close_ring_force_3840`` puts back release 1.7's distance of 3,840. It is run
  twice. ``pile_mixed`` must report a forced close skipped at the ring, and ``pile_walk``
  must report a walk that sends, at depth 1, the word that a skipped close left in Z's
  slot.

With ``make -j6 close-ring`` and ``make -j6 GRADE=1ghz close-ring`` at 531e049, every run
passed and every bad case was rejected. Each grade took 18 seconds on a shared machine.
The figures were the same at both grades:

.. list-table::
   :header-rows: 1

   * - run
     - forced closes decided, behind the count
     - worst at the sequencer
     - worst at the ring write
     - worst wait at the sequencer (cycles)
   * - ``stride``
     - 2,050 to 2,093
     - 2,095
     - 2,097
     - 1
   * - ``stride_three``, ``stride_array``
     - 2,050 to 2,071
     - 2,073
     - 2,075
     - 1
   * - ``review_case``
     - 2,050 to 2,068
     - 2,070
     - 2,070
     - 12
   * - ``hot_sixth``
     - 2,054
     - 2,056
     - 2,056
     - 0
   * - ``hot_second``
     - 2,049
     - 2,050
     - 2,050
     - 0
   * - ``pile_bank``
     - 2,048 to 2,157
     - 2,159
     - 2,164
     - 35
   * - ``pile_runs``
     - 2,048 to 2,175
     - 2,177
     - 2,177
     - 35
   * - ``pile_mixed``, ``pile_walk``
     - 2,050 to 2,367
     - 2,369
     - 2,395
     - 25
   * - ``pile_search``, seeds 1 to 4
     - 2,048 to 2,095
     - 2,097
     - 2,101
     - 18
   * - ``stress``, seeds 1 to 3
     - 2,048 to 2,091
     - 2,092
     - 2,096
     - 4

The probe page is closed 2,050 behind the count. No close is skipped or written late, and
no eviction's close is written further behind than the forced closes above. In
``pile_walk`` both walks skip Z's slot and send V at depth 1, and V's line leaves the
prefetch port at depth 1. The worst close is written 2,395 behind, well short of the bound
of 3,571. No workload builds the specification's worst wait at the sequencer (103 cycles)
for every page of a pile, and the longest wait measured is 35 cycles, so the bound itself is
not approached.

We also ran ``pile_mixed`` and ``pile_walk`` at both grades on release 1.7's RTL as
committed (``rtl/tpf_page_table.v`` of b98b10c, the same file as the new one but for the
distance). Both fail, with the same lines at both grades:

- ``pile_mixed`` closes the pile 3,842 to 4,134 behind the count. Two forced closes reach
  the sequencer 4,123 and 4,136 behind and are skipped, and one is written 4,119 behind,
  late.
- In ``pile_walk``, with W, Z and V placed in the pattern, the pile's last close reaches
  the sequencer 4,108 behind and is skipped, and the one before is written 4,096 behind,
  late. The walk over the skipped close's slot sends page 0, the initialization
  word, at depth 1 instead of V, and V's line is not prefetched. The walk over the late
  close's slot passes, since that word's lap bit does not match Z's position.

On that RTL the other workloads fail the bound of 3,571 (forced closes decided from 3,840
behind), and ``review_case`` and ``stress`` also fail because their streams end before
that RTL's pages fall due. With release 1.7's bench, release 1.6 (801d5d1) left X open in
``hot_sixth`` and ``hot_second`` 4,159 and 4,160 behind the count, and release 1.5
(3e20c8d) dropped evictions' closes in ``stride`` and ``review_case``. Those releases were
not run with this bench.

The walks can only start from pages whose index entries are certain to be there, so they
cover the slots after the idle pages and not every close. The ring write check covers every
close. The stride workloads make few closes wait for a bank, and the waits come from the
pile workloads, ``review_case`` and ``stress``.

Random start states
-------------------

Sign-off runs the netlists from random starts. On the RTL we ran every run in the
four-state simulator from an unknown start, and a Verilator build with random initial values
(``--x-initial unique``) on every run, with all ones and with random seeds. The bench's own
checks gave the same results as from a zero start in every run (at the time ``release``
still failed on the same check in each; these runs were not repeated after the fix).
Sign-off's gatesim runs every run on both netlists of each level from three random starts
and from all ones. In test mode the four-state simulator holds ``pf_valid`` unknown,
because the bypassed SRAMs read from capture registers, so the bench checks ``pf_valid``
for unknown values in functional mode only.

An immediate assertion in the close unit can fail at the first clock edge from a random
start, before reset has acted. The bench therefore turns assertions off at time 0 and on
again after 16 core edges with both resets low (``$assertoff`` and ``$asserton``, without a
scope). Without this, three of four random seeds stopped at that assertion.

BIST on the final netlist
-------------------------

Sign-off simulates each level's netlist with the other level as RTL. ``make bist-netlist``
runs the bench's ``bist`` and ``bist_fault`` runs, with their plusargs from the run list,
on the assembled final design: the top's sign-off netlist with the slice's in all four
instances, the cell models and the SRAM models. In the ``make signoff`` run at 93fa33a all
18 SRAMs passed in 20,502 BIST cycles, and the 10 stuck bits and 9 coupling faults were read
back with every SRAM's first failing address. A copy of the top's netlist with one slice's
fail flag tied high is rejected. Each run starts from the simulator's unknown state only.

Release 1.1
-----------

Release 1.1 resets ``CTRL`` to 0x6. Its bench was first a patch applied with the RTL patch
to a copy of the sources, and since release 1.3 it is ``tb/`` itself. The twelve runs keep
their names and plusargs. The model and the bench's copy of the registers reset ``CTRL``
to 0x6, every run writes 0x7 at start-up through the normal configuration write (then
waits for a core edge, so that the workload window starts on one), and a run that trains
after ``hresetn`` writes 0x7 again.

The switch-on point is found from the ports. While ``CTRL`` is written, 48 fresh pages of
one line each (12 a slice) are sent one a cycle. Afterwards each page is sent once more
with training on and the opened counter is read: a page that does not open again was
already open, so its first observation trained. Training must switch on exactly once,
nothing taken up to the end of the write's data phase may train, and everything taken
after the ``STATUS`` read that shows ``CFG_PENDING`` 0 must.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - new check
     - fails on
   * - ``resets``
     - After both resets ``CTRL`` reads 0x6, 256 observations are taken at one a cycle and
       the trained, opened and issued counters stay 0; then the switch-on point of 0x7. A
       core reset alone leaves 0x7, and every observation after it trains. ``hresetn``
       alone returns 0x6, nothing trains in a full-rate stream, then the switch-on point.
       ``obs_ready`` and ``fb_ready`` are low from the third core edge after ``hresetn``
       falls.
     - 1.0's RTL; AHB-Lite registers cleared by a core reset; one more flop before the
       core's configuration reset
   * - ``release``
     - A write of 0x7 whose address phase is on the first ``hclk`` edge after ``hresetn``
       rises ends OKAY, is held, and ``CFG_PENDING`` reads 1 right after. The first
       observation after ``obs_ready`` rises does not train, then the switch-on point.
     - 1.0's RTL; the reset's transfer loaded only after the held write
   * - ``ahb``
     - ``WALK_BUDGET`` and ``CTRL`` written back to back, so that the second is made
       during the first one's transfer, then the switch-on point.
     - a write made during a transfer lost
   * - ``feedback``
     - 0x6, then 0x1: training starts, useful and useless feedback leave confidence alone,
       and a line-exact trigger has no own-page replay.
     - FB_ENABLE and OWN_REPLAY forced to 1 in the core

All twelve runs pass on the patched RTL in sign-off's bench check (``obs_accepted_per_kcycle``
1000, ``first_prefetch_cycles`` 14, ``bist_cycles`` 20,502) and in the simulator. The
four-state reset check's stimulus changed with it: it writes 0x7 once
``obs_ready`` is high and fails when no prefetch comes, which ``tests/cases/xcheck_no_training``
(``CTRL`` writes ignored) shows.

Not covered by the bench:

- The bench cannot see whether a transfer is in flight, so an RTL that sent a write made
  during a transfer with that same transfer would still pass the ``ahb`` check, since its
  apply edge also falls inside the window.

Release 1.2, 1 GHz grade
------------------------

The 1 GHz grade runs release 1.1's patched bench and model unchanged, from the grade's own
copy under ``build/1ghz/eco/src``. Its design descriptions give ``clk_core`` 1.000 ns, so
sign-off's bench runs every run at 1.000 ns against ``hclk`` at 2.000 ns. At exactly twice
``hclk``'s rate every crossing and every reset case moves in phase with ``hclk``, which the
850 MHz grade never does. All twelve runs pass at that ratio on RTL and on both levels'
netlists (sign-off's bench and gatesim checks), with the same figures as at 850 MHz:
``obs_accepted_per_kcycle`` 1000, ``first_prefetch_cycles`` 14, ``bist_cycles`` 20,502. Coverage
and mutants give the 850 MHz grade's figures (slice 29 of 30 and 17 of 20, top 28 of 30
and 20 of 20), with the same survivors. BIST on the assembled 1 GHz netlist passes every
SRAM and reads back every planted fault.

The four-state reset check runs at the grade's own periods, 1.000 ns against 2.0 ns.

Four-state reset check
----------------------

``make xcheck`` runs a stimulus of its own (``scripts/xcheck_tb.sv``) in the four-state
simulator from an unknown start, at the clock periods of the grade's design description
(``clk_core`` 1.176 ns or 1.000 ns, ``hclk`` 2.0 ns). It resets both domains, waits for
``obs_ready``, starts training and sends 1,500 observations with feedback and a stalling
prefetch port. It fails when:

- ``obs_ready``, ``fb_ready`` or ``pf_valid`` is unknown in the middle of a cycle once
  ``rst_core_n`` has ended, ``hreadyout`` or ``hresp`` once ``hresetn`` has, or a prefetch
  beat holds an unknown bit;
- a read of ``ID``, ``STATUS``, ``BIST_CYCLES``, ``BIST_FAIL``, the 18 ``BIST_ADDR`` words or
  the nine counters, after initialization and again after traffic, has an unknown bit or
  does not end OKAY;
- a register behind a clock gate is unknown at a check while it is in use;
- no prefetch comes, or no gated register was in use at any check.

The gated registers are listed by ``scripts/gated_registers.py``. It elaborates the RTL with
the open synthesis front end, keeps every ``tpf_clock_gate`` as a black box, and takes each
register clocked by a gate's output, so gates that a later change adds are found without
edits. It fails when it finds no gate, no register behind one, or a register clocked by
anything but a clock port or a gate. Each register counts as reset when a multiplexer in
front of it loads a constant under a condition that reaches a reset input (``rst_n``).

At time 0 the clock enables are unknown, and the simulator clocks a gated register on every
unknown edge, which applies a reset that a closed gate would never pass. The stimulus
therefore makes every gated register unknown once the core reset has held for its minimum
length, and then holds the reset as long again. A register with a reset must be known after
initialization and at every later check. None of today's 369 gated registers (225 gates) has
a reset, and the specification leaves their contents undefined until written, so each group
is judged only while it holds state that reaches a port:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - registers
     - judged while
     - because
   * - page table ``page_q``
     - ``valid_q`` of the entry
     - a free entry holds no page; the page compare and the close mux take it only with
       ``valid_q`` and the close select
   * - page table ``position_q``
     - ``valid_q`` and ``known_q`` of the entry
     - the position arrives two cycles after the open; the stale test takes it only with
       ``known_q``
   * - replay slot ``page_q``, ``confidence_q``, ``depth_q``, ``left_q``
     - ``slot_valid_q`` of the slot
     - a free slot holds no record; the emit mux and the slot update take only a valid slot
   * - replay slot ``list_q``
     - ``slot_valid_q``, and only the ``left_q`` lowest offsets
     - offsets above a record's line count are undefined in the record and never emitted
   * - issue filter ``line_q``
     - ``recent_valid`` and not ``staging``
     - a slot holds a line once a load has moved the staging register past it; the duplicate
       compare takes it only then

Checks are made after initialization, every 16 cycles of traffic and after traffic. In both
grades all 369 registers were in use at some check, and none was unknown while in use.

.. list-table:: Bad cases, each a patch to a copy of the RTL
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - change
     - rejected with
   * - ``xcheck_hresp_reset``
     - ``hresp`` register without its reset
     - ``hresp x``
   * - ``xcheck_no_training``
     - ``CTRL`` writes ignored
     - no prefetch came
   * - ``xcheck_gate_closed_in_reset``
     - replay slot ``page_q``, ``confidence_q`` and ``depth_q`` given a reset behind a gate
       whose enable stays low in reset
     - gated register ``u_slice0.u_replay.g_slot[0].page_q`` is unknown
   * - ``xcheck_bist_cycles_reset``
     - BIST cycle count without its reset
     - read of ``BIST_CYCLES`` gave ``0000xxxx``

The same replay patch with the gate's enable widened by ``!rst_n`` passes. The check with its
four bad cases takes 25 to 33 seconds a grade.

The bench's own runs are checked from an unknown start by ``make port-transcripts`` (see
"Unknown start" under "Port transcripts between releases").

Port transcripts between releases
---------------------------------

A release that changes the RTL for power must leave every port as it was, cycle for cycle,
at the top and at the links between the top and its slices. ``make port-transcripts`` runs
every run of the bench's run list on two RTL trees, the reference release's
(``PORT_REFERENCE``, a git revision, 0d1a8d7 for release 1.2) and the checkout's ``rtl/``, at
the grade's clock periods (``GRADE=1ghz`` for the 1 GHz grade). Both trees get the same
bench, SRAM models and simulator, and up to ``PORT_JOBS`` simulations run side by side, each
on one simulator thread.

A module bound into ``tpf_top`` records every port, inputs and outputs, all bits in four
states: the AHB-Lite ports at each rising ``hclk`` edge, the other ports at each rising
``clk_core`` edge, and the test ports at both. A second module is bound into ``tpf_slice``,
so each instance (``u_slice0`` to ``u_slice3``) records all 53 of its ports (428 bits, the
links in both directions and the test ports) at each rising ``clk_core`` edge into a
transcript of its own. Each value is the one sampled just before the edge (``$sampled``),
which is what the edge's flops take, so neither a bench input driven at the edge nor an
output that the edge updates can race the recorder. Every output of the RTL changes at a
rising edge or with an input, so sampling at falling edges too would only add the points at
which the bench changes its own inputs.

The transcripts of a run must agree at every edge, the top's and each slice instance's. The
check prints the first differing edge of each transcript with the port and both values, a
slice port by instance and name::

   FAIL port_transcripts workload: clk_core edge 2629 (3092.292 ns): u_slice0.fine_depth reference 01 new 11

It also fails on a changed port list of ``tpf_top`` or ``tpf_slice``, on a slice instance
that one tree has and the other lacks, on a run that timed out, exited with an error or did
not end with the bench's summary and ``BENCH PASS`` as its last line, and on a transcript that
is empty, lacks its closing line, or holds another number of ``clk_core`` edges than the
bench counted. The transcripts of a run that passes are deleted, because the four slice
transcripts of ``resets`` alone take 73 MB in each tree. Those of a failing run are kept
under ``build/checks/port_transcripts/``.

Unknown start
~~~~~~~~~~~~~

The simulator starts every register unknown. We confirmed this with a probe of one 8-bit
register that no reset reaches: it read ``xxxxxxxx`` at 1 ns and again after a clock edge,
while the simulator's zero-start option gave ``00000000`` and then ``00000001``. In the bench,
``pf_valid`` and ``pf_line`` are sampled unknown at the first ``clk_core`` edge of all twelve
runs.

The check runs the same twelve runs as the sign-off bench, with its plusargs and at the same
clock periods (``+period_ns`` of the grade's ``clk_core``, and the bench's ``hclk`` of
2.0 ns), and fails every run that does not end with ``BENCH PASS``. It is therefore also our
four-state check of every sign-off bench run from an unknown start. The bad case
``port_transcript_counter_unreset`` shows the difference. It takes the reset away from the
trained counter. From a zero start ``workload`` passes with the counter reading 3,876, but
from the unknown start the counter reads back unknown and the bench ends with
``BENCH FAIL``. Because the case is rejected only from an unknown start, a simulator setting
that started registers at zero would fail the check's own bad case.

Records
~~~~~~~

``make port-transcripts-record`` runs the twelve runs on ``rtl/`` alone, at the grade's
clocks, and writes ``build/checks/port_transcripts/transcripts.sha1`` (``build/1ghz/...``
for the 1 GHz grade, or ``PORT_RECORD``). A later release compares its transcripts with a
committed record through ``make port-transcripts PORT_AGAINST=<record>``, which fails a run
whose transcript differs from the record, and a record whose setup or plusargs differ from
the run list. A record names no path or date, so the same RTL gives the same file.

.. list-table:: Lines of a record
   :header-rows: 1

   * - line
     - fields
   * - ``setup``
     - bench top and both clock periods in ns (``setup bench tpf_tb clk_core_ns 1.176 hclk_ns 2``)
   * - ``plusargs``
     - run name and its plusargs
   * - transcript
     - run name, level (``tpf_top/clk_core``, ``tpf_top/hclk``, ``u_slice0/clk_core`` to
       ``u_slice3/clk_core``), SHA-1 of the transcript and its number of edges

The run list can come from another design description (``--bench-design``) or be given
(``--plusargs``, once a run, with ``--bench-top`` and ``--bench-file``), and
``--name-plusarg`` names the plusarg that names a run. A bench must print the summary line
``N errors, N core cycles`` and end with ``BENCH PASS``. Its top may hold ``tpf_top`` under
any instance name, since both recorders are bound by module. A record only tells that a
transcript differs. The edge and port are found by running the comparison against the
release's git revision.

The bad case of the record compares the held ``fine_depth`` below with the record in
``workload``, and is rejected with ``u_slice0/clk_core differs from the record`` for each
slice instance. Release 1.5's RTL and bench are recorded in each grade, the twelve runs with
their new cases, as ``runs/release_1v5_transcripts_850.sha1`` and
``runs/release_1v5_transcripts_1ghz.sha1`` (``make port-transcripts-record
PORT_RECORD=...``, each 85 lines). The crossing matrix is not recorded, since its bench
reads the monitor bound into the design, and neither are the runs of the bench outside
sign-off's list (release 1.6's ``pf_reset``, ``walk_budget`` and ``replay_streams``).

Bad cases
~~~~~~~~~

Each bad case is a patch to a copy of the RTL under ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - case
     - change
     - rejected with
   * - ``port_transcript_data_held``
     - the prefetch data register loads only when a beat moves into it
     - ``workload: clk_core edge 2655 ...: pf_line reference`` (10 of 12 runs)
   * - ``port_transcript_depth_held``
     - a walker's clock gate no longer opens while its depth is not 1 (review row P3)
     - ``workload: clk_core edge 2629 ...: u_slice0.fine_depth reference 01 new 11`` (10 of
       12 runs)
   * - ``port_transcript_counter_unreset``
     - the trained counter has no reset (``workload`` only)
     - ``workload: new: the bench failed with 1 errors``
   * - ``port_transcript_slice_port``
     - ``tpf_slice`` gains an output ``init_busy``
     - ``the ports of tpf_slice changed``

The bench passes all twelve runs on the first two cases. For ``port_transcript_data_held``
it reads ``pf_line`` only with ``pf_valid``. In ``port_transcript_depth_held`` the idle
walker's depth is not clocked back to 1, so the fine lookup flops load its last depth. In
``workload`` the slices see ``fine_depth`` 3 at edge 2,629, where release 1.2 shows 1, with
``fine_valid`` low. No port of the top shows it. The top-port comparison as it stood at
fbf17ba passed all twelve runs of this case, and the present check reports only
``fine_depth``, at all four instances. ``bist_fault`` and ``release`` show no difference on
it in either grade.

Release 1.2 drives ``pf_line``, ``pf_confidence`` and ``pf_depth`` unknown in four states while
``pf_valid`` is low, because the data register follows the merge stage's candidate, valid or
not. The specification does not say what these ports carry while ``pf_valid`` is low, and
the check compares them bit for bit, so a clock gate that holds the register between beats
is reported as a port change.

Results
~~~~~~~

We ran both grades at commit 95de9cf with ``PORT_JOBS=4`` on a shared machine, one after the
other.

.. list-table:: Release 1.2 (0d1a8d7) against ``rtl/`` (release 1.3's and 1.4's RTL)
   :header-rows: 1

   * - grade
     - runs
     - ``clk_core`` edges a run
     - result
     - wall time (check, with four bad cases)
   * - 850 MHz
     - 12
     - 5,019 to 36,993
     - every port of the top and of the four slices equal at every edge
     - 20 s, 61 s
   * - 1 GHz
     - 12
     - 5,049 to 37,385
     - every port of the top and of the four slices equal at every edge
     - 21 s, 69 s

Each simulation took 1 to 4 seconds. ``make port-transcripts-record`` took 13 s in each
grade, its bad case included. Each simulation keeps about two cores busy even on one
simulator thread, so ``PORT_JOBS=4`` used 5.4 cores on average (CPU time over wall time).
``PORT_JOBS=2`` used 3.4 and took 31 s and 92 s in the 850 MHz grade. The release run's
core gate counts six cores for the step.

Not run: a bench other than ``tpf_tb``. The run list options were tried only on
``tpf_tb`` with two runs given explicitly. ``+test=latency`` gave the full record's lines,
and ``+test=ahb +seed=3`` gave lines of its own, since the seed changes the stimulus.

Release 1.6
~~~~~~~~~~~

Release 1.6 mends five RTL defects, and three of them change what the ports show. The
comparison with release 1.2 therefore holds less than equality at every edge:

- The slice's new link ports ``close_forced`` and ``close_forced_ready`` are left out of
  the comparison with the reference (``PORT_ADDED``), and the check names them in its
  output. Any other change of a port list still fails, as ``port_transcript_slice_port``
  shows.
- ``pf_valid`` must be 0 at every ``clk_core`` edge at which ``rst_core_n`` is sampled low,
  and is compared with the reference at the other edges (``PORT_LOW_IN_RESET``). Release
  1.2 kept it high until its registered reset, and left it unknown at the first edge of
  every run.
- A transcript that a mend alters is named in ``PORT_CHANGED`` as run and level. It is not
  compared with the reference, but it must differ from it, and it is still compared with
  the record.
- A run that a mend alters as a whole is named in ``PORT_UNREFERENCED`` and compared with
  the record alone. The reference runs without the bench's check of ``pf_valid`` in a core
  reset (``+pf_reset_unchecked``), which release 1.2 does not meet, and its beats in a core
  reset are not taken.

The table gives every run that differs from release 1.2, and why.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - run
     - how it is judged
     - cause
   * - ``workload``, ``latency``, ``bist``, ``bist_fault``, ``feedback``,
       ``contention``, ``loop``
     - equal to release 1.2 and to the record
     - 
   * - ``resets``
     - at 850 MHz, ``tpf_top/hclk`` changed (``hrdata`` 0x000000A5 and ``hresp`` 0 at
       ``hclk`` edge 16,989, where release 1.2 gave ERROR) and the rest equal; at 1 GHz, the
       record alone
     - The slave takes a counter read's answer at the first ``hclk`` edge after
       ``rst_core_n`` falls, and ends it OKAY with the data. At 1 GHz the ERROR of a core
       access that the reset cuts outlasts a reset of minimum length, so the bench's next
       access and everything after it come later.
   * - ``ahb``
     - the record alone
     - A walk that a ``WALK_BUDGET`` write overtakes keeps the budget it started with, and
       the bench expects that.
   * - ``release``
     - the record alone
     - A counter read whose address phase is at the third ``hclk`` edge after
       ``rst_core_n`` rises ends with ERROR, and the bench's stimulus follows its own
       timing from there.
   * - ``ring_wrap``
     - the record alone
     - A slice decides a forced close only while the sequencer's forced close register is
       free and its close buffer is empty or holds only an eviction's close that leaves, so
       slice 0's forced closes leave at other edges.
       Pages are closed by force from 2,048 behind the count, and the bench fills only to
       2,048 + 8 positions past page K before its walk, so K's walk comes 1,792 opens
       earlier.
   * - ``collisions``
     - the record alone
     - Pages are closed by force from 2,048 behind the count, so forced closes leave at
       other edges (first at ``clk_core`` edge 6,383 at 850 MHz). The bench's model follows
       the new distance, and release 1.2's RTL fails its checks there (27 errors).

Release 1.8's records, ``runs/release_1v8_transcripts_850.sha1`` and
``runs/release_1v8_transcripts_1ghz.sha1``, are written by ``make port-transcripts-record``
from the release's RTL and bench, and ``PORT_AGAINST`` names them. They equal release 1.6's
records (``runs/release_1v6_transcripts_*.sha1``) in every run but ``ring_wrap`` and
``collisions``, whose transcripts the forced close distance of 2,048 changes. Release 1.5's
and 1.6's records stay for reference. Release 1.5's differ from the later ones in every
slice transcript, because the slice's added ports are recorded, and in every top transcript
because of ``pf_valid`` at the first edge. ``make port-transcripts`` passed at both grades
at 84e282d with every bad case rejected (12 runs each).

.. list-table:: Bad cases of release 1.6's rules
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - change
     - rejected with
   * - ``port_transcript_valid_in_reset``
     - ``pf_valid`` driven from its register alone, as release 1.5 drove it (``workload``
       only)
     - ``workload: clk_core edge 0 ...: pf_valid reference 0 new x``
   * - none (``--changed workload:tpf_top/clk_core``)
     - a transcript named as changed that equals the reference (``workload`` only)
     - ``workload: tpf_top/clk_core is named as changed but equals the reference``

Release 1.5 directed tests
--------------------------

Release 1.5 adds directed tests for rows E4 to E6 of the design review and for the reset
rules of the interface specification, inside four of the sign-off runs. None of them
changes a check that the runs made before.

Several cases repeat one sequence as separate trials, each from the same state. Both clocks
return to one relative phase after a whole number of ``hclk`` periods (147 at 1.176 ns, one
at 1.000 ns), and every trial starts at such a point, so a transfer crosses at the same
edges in each trial. The apply edge of a transfer is found from the ports. A stream of fresh
one-line pages runs at one observation a cycle while the writes are made, and the trained
counter gives how many of them trained. ENABLE switches once, so that count names the first
observation judged by the new ENABLE, and the edge that took it is the apply edge.

.. list-table::
   :header-rows: 1
   :widths: 16 10 56 18

   * - case
     - run
     - what is checked
     - trials
   * - E4, core still in reset
     - ``release``
     - Both resets at their minimum lengths, a ``CTRL`` write of 0x7 whose address phase is
       taken at the first ``hclk`` edge after ``hresetn`` rises, and ``rst_core_n`` released
       10.5 ``hclk`` edges after ``hresetn``. The write ends OKAY, ``STATUS`` right after it
       reads CORE_RESET 1 and CFG_PENDING 1, ``CTRL`` reads 0x7, and all 48 observations of
       a stream waiting from the resets train from the rise of ``obs_ready``.
     - 1
   * - E4, at the edge
     - ``release``
     - The same with ``rst_core_n`` released 2.5 ``hclk`` edges after ``hresetn``, so that
       ``STATUS.CORE_RESET`` still reads 1 where the reset's own transfer would be loaded,
       and 1.5 edges after it, so that it reads 0 there.
     - 2
   * - E4, core out of reset
     - ``release``
     - As in release 1.1: the first observation after ``obs_ready`` rises does not train,
       then the switch-on point.
     - 1
   * - E5
     - ``ahb``
     - A write of ``SRC_MASK_LO`` with its own value, then ``CTRL`` and ``WALK_BUDGET``
       written during its transfer, so that the next transfer carries both. Series one goes
       from 0x7 and budget 4 to 0x2 and budget 1, series two back. Each trial sends one
       trigger, taken at the apply edge plus *k*, on a page with three lines whose walk
       passes four pages of two lines. Its own-page lines, the pages walked and the trained
       counter give the OWN_REPLAY, budget and ENABLE that it met, and a trigger that trains
       is also checked line by line against the model.
     - 11 (*k* = -8 to -6 and -4 to 3) and 7 (*k* = -3 to 3), after one locating stream
       each
   * - E6
     - ``release``
     - A ``CTRL`` write of 0x7 over 0x6 with the walk budget at 0, and ``hresetn`` at its
       minimum length falling in one core cycle of the transfer's flight. Every observation
       of the trial is a miss on a recorded page of three lines, so it trained exactly when
       that page's two other lines come at depth 0. The trained counter must agree.
     - one for each core cycle from the write's address phase to one past the apply edge
       (8 in both grades)
   * - crossings and resets
     - ``resets``
     - Each of the four crossings under ``rst_core_n`` alone, ``hresetn`` alone and both,
       started three ``hclk`` edges after the transfer's address phase, and an access in the
       first cycle after, then three configuration transfers under each reset while BIST
       runs.
     - 15

For E5 the expected value follows from the specification's points of reading. A trigger
taken at the apply edge plus *k* meets the new ENABLE from *k* = 0. OWN_REPLAY is read when
the coarse lookup compares tags (cycle 4) through the slice's configuration flop, as every
slice input goes into a flop, so the new value holds from *k* = -2. ``WALK_BUDGET`` is read
when the walker is allocated (cycle 6), from the sequencer's copy, which follows the
register one edge after the apply edge. The old budget therefore holds up to *k* = -5, where
the walker starts at the first edge after the apply edge, and the new one from *k* = -4. At
850 MHz the apply edge came 21 core edges after the trial's start, 10 ns after the
last write ended, and on release 1.6's RTL every trigger met the expected values:

.. list-table:: E5, ``CTRL`` 0x7 to 0x2 and budget 4 to 1
   :header-rows: 1

   * - *k*
     - trained
     - own-page lines
     - pages walked
   * - -8 to -5
     - 1
     - 2
     - 4
   * - -4, -3
     - 1
     - 2
     - 1
   * - -2, -1
     - 1
     - 0
     - 1
   * - 0 to 3
     - 0
     - 0
     - 0

In series two nothing trained before the apply edge, and every trigger from *k* = 0 on gave
two own-page lines and walked four pages.

For E6 the specification lets an interrupted transfer be applied at the edge at which
``hresetn`` reaches the core, which is the first core edge after it falls. A trial therefore
passes when no observation taken before the write's data phase ended trains, training
switches on once until ``obs_ready`` falls, nothing taken after ``hresetn`` rises trains, and
training starts at the apply edge of the undisturbed transfer when the reset reaches the
core later than that edge, or else at the reset's edge or not at all. ``CTRL`` must read 0x6 and
``WALK_BUDGET`` 4 afterwards. At 850 MHz the apply edge came 8 core edges after the trial's
start:

.. list-table:: E6 at 850 MHz
   :header-rows: 1

   * - ``hresetn`` reached the core at
     - write
     - observations trained
     - transfer
   * - -6 to -3 from the apply edge
     - cut off
     - 0
     - not applied
   * - -2, -1
     - ended
     - 0
     - not applied
   * - 0
     - ended
     - 2 (the apply edge and the next)
     - applied at the reset's edge
   * - +1
     - ended
     - 3
     - applied before ``hresetn``

The crossing cases expect the following. A core access that a core reset meets ends with
ERROR, ``hresetn`` cuts off whatever transfer it meets, and an access needing the core in
the first cycle after a core reset, or after both, ends with ERROR. The ERROR of a core
access that a core reset cuts ends four ``hclk`` edges after the reset falls, which at the 1
GHz grade is as a reset of minimum length ends, so the next access waits for the first free
cycle, at most two edges.

.. list-table:: Crossings and resets
   :header-rows: 1
   :widths: 22 14 64

   * - crossing
     - reset
     - outcome checked
   * - configuration transfer (``SRC_MASK_LO``)
     - ``rst_core_n``
     - the written value is kept and sent again, sources train by it; a ``SRC_MASK_HI`` write
       in the first cycle after is made
   * - 
     - ``hresetn``
     - registers back to their reset values; the held ``SRC_MASK_HI`` write is made and in
       force
   * - 
     - both
     - as ``hresetn``, with the counters cleared
   * - counter read
     - ``rst_core_n``
     - ERROR; the read in the first cycle after gives ERROR; the counter then reads 0
   * - 
     - ``hresetn``
     - cut off; the held read gives the accepted count
   * - 
     - both
     - cut off; the held read gives ERROR; the counter then reads 0
   * - BIST start
     - ``rst_core_n``
     - ERROR; the start in the first cycle after gives ERROR; BIST neither busy nor done,
       ``BIST_CYCLES`` and ``BIST_FAIL`` 0
   * - 
     - both
     - cut off; the held start gives ERROR; as above
   * - 
     - ``hresetn``
     - cut off; BIST runs exactly once, started by the cut-off start or by the held one
   * - ``BIST_CYCLES`` read
     - ``hresetn``
     - cut off; the held read gives the finished run's count, which stays
   * - 
     - both
     - cut off; the held read gives ERROR; ``BIST_CYCLES``, ``BIST_FAIL`` and BIST_DONE then 0
   * - 
     - ``rst_core_n``
     - ERROR; a ``BIST_FAIL`` read in the first cycle after gives ERROR; results 0
   * - configuration transfer while BIST runs
     - ``hresetn``
     - BIST goes on to its end with all SRAMs passing, the registers are back to reset
       values with the held ``WALK_BUDGET`` write made, and nothing trains after BIST
   * - 
     - ``rst_core_n``
     - BIST ends, ``BIST_CYCLES`` reads 0, the written mask is sent again and in force
   * - 
     - both
     - BIST ends, registers back to reset values, the held ``CTRL`` write of 0x7 in force

The ``hresetn`` start at 850 MHz had reached the core, so the held start got ERROR while
BIST ran. The specification does not say whether a cut-off start takes effect, and the test
accepts both.

Sign-off's bench check passed all twelve runs in both grades (``signoff run
signoff/tpf_top.toml --only lock,design,bench`` and the same for ``tpf_top_1ghz``), with
10.7 to 13.0 and 11.7 seconds of simulation. At 1 GHz the apply edges came 24 (E5) and 8 (E6) core
edges after the trial's start, and every E5, E6 and BIST start outcome was the one given
above for 850 MHz. The ``resets`` run took 79,446 core cycles there.

Findings and limits:

- On release 1.5's RTL a walk that the apply edge overtakes departed from the
  specification, which has the walker read ``WALK_BUDGET`` when it starts. The design
  compared the walker's page count with the sequencer's copy of the budget at every page,
  so triggers at *k* = -7 and -6 of series one walked 3 and 2 pages where the old budget of
  4 is expected. Release 1.6 mends the walker, and both trials are back in ``ahb``.
- With a core reset the engine initializes for about 2,100 cycles after ``rst_core_n``
  rises, so both transfers of the order with the core out of reset are applied before
  ``obs_ready`` rises. The three E4 cases with a core reset therefore look alike at the
  ports, and the bench cannot tell on which side of the edge the design put a release.
- In E6 the design applied an interrupted transfer only when the reset reached the core at
  the apply edge itself. A design that never applied it would also pass, since the
  specification allows that.
- The BIST results crossing is checked with a zero ``BIST_CYCLES`` under ``rst_core_n``
  alone, because the case with both resets has cleared the finished run's count by then.

.. list-table:: Bad cases, each a patch to a copy of the RTL (``make directed-cases``)
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - change
     - rejected with
   * - ``directed_e4_held_write_dropped``
     - a configuration write decoded while the core is seen in reset is dropped
     - ``release``: ``E4 held write, rst_core_n still low: 0 of 48 observations``
   * - ``directed_e5_own_replay_late``
     - OWN_REPLAY through one more flop in the index unit
     - ``ahb``: ``trigger taken -2 core edges from the apply edge met the old OWN_REPLAY``
   * - ``directed_e6_enable_cut_by_hresetn``
     - ENABLE forced off in the core as soon as ``hresetn`` reaches it
     - ``release``: ``hresetn reached the core at edge +1 from the apply edge, after it``

The target runs the named run on each patched copy in the simulator, two-state from a
random start as sign-off runs the bench, at the grade's clock periods. A first version
built the bench in Verilator for each copy and took 20 minutes, nearly all of it the three
builds. In release 1.5's run all three were rejected with their messages in 29 s at
850 MHz and 28 s at 1 GHz. ``make port-transcripts``
(``PORT_JOBS=4``) passed in both grades with the new runs, every one ending in ``BENCH
PASS`` in the four-state simulator from an unknown start.

Release 1.6 tests
-----------------

Release 1.6 mends three behaviours of the RTL that the bench now checks in full: the
prefetch port in a core reset, the walk budget over a running walk, and the number of stream
slots in each slice. Each has a make target that runs a bench run outside sign-off's list in
the simulator, two-state from a random start at the grade's clocks, and then a bad case, a
patch that brings back release 1.5's behaviour, which must be rejected with the line given.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - target and run
     - what is checked
     - bad case, rejected with
   * - ``make pf-reset``, ``pf_reset``
     - The port rule above from four random starts (``PF_RESET_SEEDS``, 1 to 4), and a beat
       held in the core reset. The same case runs in ``resets``.
     - ``pf_valid_held_in_core_reset``, ``pf_valid`` driven from its register alone:
       ``pf_valid 1 while rst_core_n is low, between clk_core edges`` and ``prefetch beat ...
       handed over at a clk_core edge while rst_core_n is low``
   * - ``make walk-budget``, ``walk_budget``
     - ``WALK_BUDGET`` from 15 to 2 with its apply edge 3 core edges before to 24 after the
       miss that starts a walk of 15 pages.
     - ``walk_budget_read_per_page``, the walker compares with the live budget at every page:
       ``walk budget: apply edge 6 core edges after the miss: 2 fine lookups, expected 15``
   * - ``make replay-streams``, ``replay_streams``
     - ``tpf_top`` elaborated with ``REPLAY_STREAMS`` 4 and 12, sixteen own-page replays
       in one slice with ``pf_ready`` low.
     - ``replay_streams_not_passed``, the top gives the slices no ``REPLAY_STREAMS``:
       ``replay streams: 12 records replayed from 12 pages, expected 4 with REPLAY_STREAMS 4``

Prefetch port in a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A page of slice 0 with eight lines is recorded and triggered with ``pf_ready`` low. After 24
cycles the prefetch register and the spare register behind it hold a beat each. ``rst_core_n``
falls 0.4 of a period after a ``clk_core`` edge, ``pf_ready`` is high from the next edge on,
and the reset is held for 8 cycles. A design that keeps ``pf_valid`` up into the reset fails
the port rule 1 ps after ``rst_core_n`` falls, and again with the beat taken at the second
edge. At power-up both resets fall at 0.05 ns with both clocks running,
so every run of the bench checks the port from a random state as well.

Walk budget
~~~~~~~~~~~

Seventeen one-line pages, one in each of four slices in turn, are recorded at consecutive
ring positions with ``WALK_BUDGET`` 15, so that a walk from the first stops at the budget.
As in E5, ``SRC_MASK_LO`` is written with its own value and ``CTRL`` (0x7, unchanged) and
``WALK_BUDGET`` (2) during its transfer. The apply edge of the next transfer is located once
from ENABLE with ``CTRL`` 0x6 in its place. Each trial then records the pages again and takes
a miss on the first page at the apply edge less *d*, for *d* from -3 to 24, queued before the
writes where *d* is large. The fine lookup counter must move by 2 for *d* up to 4 and by 15
from *d* = 5, where the walker starts at the first edge after the apply edge and takes the
old budget from the sequencer's copy (interface specification, Training after reset). The
trigger counter must move by 1, and the trigger is checked line by line against the model
with that budget. A walk that ends at any other count fails.

Replay streams
~~~~~~~~~~~~~~

A second top module sets ``REPLAY_STREAMS`` of ``tpf_top`` from the simulator's command line
and tells the bench its value, since a bench parameter would not elaborate against a
netlist. Sixteen pages of slice 0 with eight lines each are recorded and closed. With
``WALK_BUDGET`` 0 and ``pf_ready`` low, each is triggered by a miss 20 cycles apart, and
``pf_ready`` rises 200 cycles after the last. A replay holds its slot while its lines wait,
so exactly the first ``REPLAY_STREAMS`` pages must be replayed, each with its seven lines
besides the trigger line, at depth 0. The drop counter must move by the sixteen triggers
that the budget of 0 drops plus the loads that found no slot, and the issued counter by the
beats taken.

Results
~~~~~~~

Wall times are for the target at 850 MHz, bad case included, one simulator thread.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 40

   * - target
     - release 1.6's RTL, both grades
     - time
     - release 1.5's RTL (3e20c8d), 850 MHz
   * - ``pf-reset``
     - passes from all four starts
     - 19 s
     - fails from all four on the held beat (``pf_valid`` high between edges and at the
       first edge, a beat handed over at the second), and at power-up from starts 1 and 2
   * - ``walk-budget``
     - 2 fine lookups for *d* = -3 to 4, 15 for *d* = 5 to 24
     - 24 s
     - 2 for *d* = -3 to 6, then 3 to 14 for *d* = 7 to 18, one more a cycle, and 15 from
       *d* = 19
   * - ``replay-streams``
     - at 4, four records (28 lines) and 28 drops; at 12, twelve records (84 lines) and
       20 drops
     - 8 s
     - twelve records and 20 drops at both, so 4 fails (and both fail the port rule at
       power-up from start 1)

At 1 GHz the three targets took 44 s together, and the walk's apply edge came 24 core edges
after the trial's start (21 at 850 MHz). The old RTL was run with the bench's error limit
raised, so that the whole sweep was printed.

Not covered:

- The three runs are not in sign-off's list, so they run on the RTL only, never on a netlist
  or in Verilator.
- The power-up check rests on the random start. Release 1.5's RTL showed ``pf_valid`` high
  at power-up from two starts of four.

Limits
------

- A walker that the count overtakes while it walks cannot be made from the ports, because
  no port slows a walker by 4,096 cycles. ``ring_wrap`` covers the static case, an entry two
  laps old, and the forced close that keeps slots written.
- Under contention the bench checks only that prefetches are legal and that drops are
  counted, since the order in which full queues drop is left open.
- Lines missing as duplicates are excused when issued within the 32 beats before their
  trigger or during it, which is slightly wider than the filter's own window.
- We read "one wait state" as one cycle with ``hreadyout`` low and ``hresp`` low, and an
  ERROR response as the two cycles with ``hresp`` high that follow it. A configuration
  write that "ends without waiting" is taken to mean one that does not wait for the core.
- A core access is taken to start at the edge that takes its address phase, so a core
  access taken at the third ``hclk`` edge after ``rst_core_n`` rises must end with ERROR.
- Under BIST the trained and opened counters are checked only within bounds, because
  observations discarded from the intake registers may or may not have been counted.
- Stream slot order within a slice is not checked, since the specification does not say
  which free slot a record takes.

Clock-domain crossings
----------------------

Every signal between ``hclk`` and ``clk_core`` passes through one of the crossings below. The
two handshakes are four-phase: the request rises and is held, its two-flop copy lets the
other side answer, and the request falls only once the synchronized acknowledge is seen.
Either reset clears both ends of every handshake, through the reset synchronizer of its
own domain or the copy of the other reset.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - crossing
     - direction
     - registers (``tpf_top`` paths)
   * - configuration transfer
     - ``hclk`` to ``clk_core``
     - request ``u_ahb.cfg_req_q``, pending flag ``u_ahb.cfg_dirty_q``, data
       ``u_ahb.cfg_data_q[70:0]`` (loaded with the request), its synchronizer
       ``u_core_regs.u_cfg_req_sync.stage1_q`` and ``stage2_q``, acknowledge
       ``u_core_regs.cfg_ack_q`` with ``cfg_valid_q`` and the core's copy
       ``cfg_ctrl_q``, ``cfg_source_mask_q``, ``cfg_walk_budget_q``, and
       ``u_ahb.u_cfg_ack_sync.stage1_q`` and ``stage2_q``
   * - core access
     - both
     - request ``u_ahb.access_req_q`` with ``access_addr_q``, ``access_write_q`` and
       ``access_wdata_q``, ``u_core_regs.u_access_req_sync.stage1_q`` and ``stage2_q``,
       ``u_core_regs.access_taken_q``, answer ``u_core_regs.access_ack_q`` with
       ``access_rdata_q`` and ``access_error_q``, and
       ``u_ahb.u_access_ack_sync.stage1_q`` and ``stage2_q``
   * - BIST start
     - ``hclk`` to ``clk_core``
     - a core access writing ``BIST_CTRL``, whose answer pulses
       ``u_core_regs.bist_start_q``
   * - BIST results and status
     - ``clk_core`` to ``hclk``
     - ``BIST_CYCLES``, ``BIST_FAIL`` and ``BIST_ADDR`` are read by core accesses; ready,
       BIST busy, done and fail go as levels from ``u_core_regs.status_q[3:0]`` through
       ``u_ahb.u_status_sync.stage1_q`` and ``stage2_q``
   * - resets
     - both
     - ``u_core_reset_sync`` and the register ``core_rst_n`` (``rst_core_n`` in
       ``clk_core``), ``u_ahb_reset_sync`` (``hresetn`` in ``hclk``),
       ``u_core_reset_in_hclk`` and ``u_ahb_reset_in_core`` (each reset in the other
       domain), and ``u_ahb.u_early.flag_q``, which ``hresetn`` clears without a clock

Monitor
~~~~~~~

``scripts/crossing_monitor.sv`` is bound into ``tpf_top`` and sees only the clock and reset
ports and the registers above. For each handshake it knows whether a transfer is in flight
(any of its request, synchronizer or acknowledge registers set), numbers the transfers,
and counts the ``hclk`` and ``clk_core`` edges since the edge at which the request rose. It
logs every request, take, answer or apply, acknowledge, release and end with those counts,
and every change of the status levels and of each reset synchronizer.

The monitor fails a transfer whose data the core applies differently from the data
register at the request, with ``CROSSING FAIL cfg transfer N applied ..., its request
carried ...: a write made while the transfer was in flight was sent with it``. The
stimulus tells it the crossing, transfer, clock and cycle in which it means a reset to
fall, and the monitor judges that at the falling edge of the reset from its own state
(``CROSSING PLACED`` or ``CROSSING MISPLACED``).

On the RTL the ports are wired by register path. On a netlist ``scripts/crossing_matrix.py``
finds each bit's flop by the name that synthesis gives it (``\u_ahb/cfg_req_q$_DFFE_PP_``,
``\u_ahb/cfg_data_q[5]$_DFF_P_``) among the flops of the kit's models, and takes its
``QN`` inverted. A register bit with no flop, or with more than one, fails the run with
``crossing registers not found`` and the names.

Matrix
~~~~~~

``make crossing-matrix`` runs the stimulus ``scripts/crossing_tb.sv`` (``crossing_tb``,
with the design as ``dut``) in the four-state simulator at the grade's periods from its
design description, with ``test_mode`` and ``scan_en`` held at 0. One simulation covers one
crossing and one reset (``rst_core_n`` alone, ``hresetn`` alone, or both falling
together), and ``CROSSING_SEEDS`` (2) simulations with their own seeds run for each. The
seed sets the ``hclk`` phase against ``clk_core`` and every random choice of the bench, so
a seed repeats a run exactly. Each case:

- starts from a random state: observations and feedback at random, zero to two random
  configuration writes and up to 23 idle ``hclk`` cycles;
- makes the crossing's transfer: two configuration writes back to back, so that the
  second is made at the edge at which the first one's transfer starts; a read of the
  accepted counter; a ``BIST_CTRL`` start; or a read of ``BIST_CYCLES`` or ``BIST_FAIL``
  after a BIST run since the last core reset;
- waits for the request, then for the chosen number of edges of the chosen clock, and
  asserts the reset at a random point of that cycle, each reset for its minimum length
  (8 ``clk_core`` or 4 ``hclk`` cycles) and released at a random point of the next;
- makes an access whose address phase is on the first ``hclk`` edge after the reset ends
  (after ``hresetn`` when both fell), a ``CTRL`` write for the configuration transfer and a
  core read otherwise, while observations are offered through the reset and in the first
  ``clk_core`` cycle after it. The ERROR response to a core access that ``rst_core_n``
  cuts off starts at the second ``hclk`` edge after the fall, so at 1 GHz it can still hold
  the bus when a reset of minimum length ends. The access then follows at the first edge
  after the response, and the log notes by how many edges it was late.

The cycle runs from 0 up, first in ``hclk`` and then in ``clk_core``, until the transfer's
acknowledge has fallen before the reset's cycle. That cycle is not a case.

Then the case checks the outcome against the interface specification:

- ``obs_ready``, ``fb_ready`` and ``pf_valid`` fall with ``rst_core_n`` and stay low through
  it, ``obs_ready`` and ``fb_ready`` are low from the third ``clk_core`` edge after
  ``hresetn`` falls, and neither rises before a configuration transfer has been applied
  after the reset ended;
- ``obs_ready`` rises within 2,100 cycles of ``rst_core_n`` rising when no BIST runs;
- ``hreadyout`` is high and ``hresp`` low while ``hresetn`` is low;
- a core access that ``rst_core_n`` interrupts before its answer ends with ERROR, one
  answered before it ends OKAY with its data, and one that ``hresetn`` interrupts never
  ends with ERROR. The slave reads the core reset through a register loaded at each
  ``hclk`` edge, so an answer that it takes at the first ``hclk`` edge after
  ``rst_core_n`` falls also ends OKAY, and a ``BIST_CYCLES`` or ``BIST_FAIL`` read must
  then carry the value from before the reset;
- the access after the reset ends OKAY after ``hresetn`` alone (held, then made), and a
  core read ends with ERROR when the slave still treats the core as in reset at its
  address phase, which lasts until the third ``hclk`` edge after ``rst_core_n`` rises;
- after ``hresetn`` the reset's transfer carries the reset values and the held write
  follows in a second one. When the slave sees the core reset end after its own, the
  first transfer carries the write, or, when the core reset ends exactly one ``hclk``
  edge after the slave's, a transfer of the reset values is followed by a second one with
  the write. With both resets every such transfer must be applied before ``obs_ready``
  rises, and the last must carry the registers. After a core reset alone with only reads,
  one transfer carries the registers as they were;
- once ready, ``CTRL``, both source masks and ``WALK_BUDGET`` read as written or reset,
  the core's copy equals them, ``STATUS`` reads READY with BIST_DONE as expected, and the
  accepted counter equals the beats the bench saw taken since the last core reset;
- ``BIST_CYCLES`` and ``BIST_FAIL`` read 0 and BIST_DONE 0 after a core reset, and keep
  their values after ``hresetn`` alone. A start that reached the core before ``hresetn``
  runs to the end and passes.

BIST runs are cases of their own: at three points of a run (in its first 16 cycles, at a
random cycle and in its last 200 cycles) a configuration write, ``rst_core_n``,
``hresetn``, or both. The write is applied during BIST and the run passes, a core reset
ends the run and clears its results, and ``hresetn`` alone lets it finish and pass.

A row fails on a failed case, on a reset that the monitor did not see in its intended
cycle, and on zero cases. A case whose only failed check is named in ``CROSSING_MISSES``
is counted as a listed miss and does not fail the run. No check is listed. The target
prints one line for each crossing and reset with its case count, the totals and the wall
time.

``make crossing-held-write`` runs the configuration transfer with both resets alone, and
then its two bad cases below. The second runs ten seeds, because it needs a core reset that
ends after the slave's own, and at 1 GHz only seeds 3 and 7 of the first ten give one.

.. list-table:: Cases a run (two seeds), RTL
   :header-rows: 1

   * - crossing
     - ``rst_core_n``
     - ``hresetn``
     - both
     - cycles (``hclk``, ``clk_core``) at 850 MHz, at 1 GHz
   * - configuration transfer
     - 39, 43
     - 39, 43
     - 40, 43
     - 0 to 6 and 0 to 12, 0 to 6 and 0 to 14
   * - core access
     - 42, 43
     - 42, 43
     - 41, 44
     - 0 to 7 and 0 to 13, 0 to 6 and 0 to 14
   * - BIST start
     - 42, 43
     - 42, 43
     - 41, 44
     - 0 to 7 and 0 to 13, 0 to 6 and 0 to 14
   * - BIST results
     - 43, 43
     - 41, 43
     - 44, 44
     - 0 to 7 and 0 to 13, 0 to 6 and 0 to 14
   * - while BIST runs
     - 6, 6
     - 6, 6
     - 6, 6
     - and 6, 6 with a configuration write

A total of 520 cases at 850 MHz and 543 at 1 GHz.

Bad cases
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - case
     - change
     - rejected with
   * - ``crossing_write_in_flight``
     - ``cfg_data`` driven straight from the configuration registers, so the core takes a
       write made after the request
     - ``CROSSING FAIL cfg transfer ... a write made while the transfer was in flight was
       sent with it``, in every row of the configuration transfer
   * - ``crossing_held_write_lost``
     - a configuration write made while a transfer is in flight sets no flag for the next
       one, so the held write is lost where the reset's own transfer goes first
     - ``after both 1 transfers, the first with 27fffffffffffffffe; expected 2, ...``, in
       ``make crossing-held-write``
   * - ``crossing_ready_before_init``
     - ``obs_ready`` rises at the first configuration transfer, without waiting for the
       slices and the ring to initialize
     - ``after both 1 of 2 transfers were applied after obs_ready rose``, in ``make
       crossing-held-write``
   * - ``crossing_register_renamed`` (netlist)
     - the request flop ``\u_ahb/cfg_req_q$_DFFE_PP_`` renamed in a copy of the top's
       netlist
     - ``crossing registers not found ...: u_ahb/cfg_req_q (0 flops)``

A first version of the bad case kept ``cfg_data_q`` and only opened its clock gate while
the request was high. It passed every row but one, because the register then reloads a
cycle after the second write, when the core has already taken the data. The bad case was
therefore changed to one whose data reaches the core.

Results
~~~~~~~

On the RTL every reset fell in its intended cycle and every case passed. Times are
wall-clock seconds on a shared machine, each simulation on one worker thread (about two
cores).

.. list-table::
   :header-rows: 1

   * - grade and design
     - cases
     - listed misses
     - simulations side by side
     - wall time
   * - 850 MHz, RTL (release 1.6)
     - 520
     - 0
     - 1
     - 165 s
   * - 1 GHz, RTL (release 1.6)
     - 543
     - 0
     - 1
     - 170 s
   * - 850 MHz, RTL (release 1.5)
     - 520
     - 30
     - 2, 1
     - 67 s, 113 s
   * - 1 GHz, RTL (release 1.5)
     - 543
     - 0
     - 2
     - 62 s
   * - ``tpf_top`` on ``tpf_slice``, release 1.4's final netlists
     - 520
     - 30
     - 2
     - 455 s, 468 s
   * - ``tpf_top_1ghz`` on ``tpf_slice_1ghz``, release 1.4's final netlists
     - 543
     - 0
     - 2
     - 352 s
   * - ``tpf_top_rect`` on ``tpf_slice``, release 1.4's final netlists
     - 520
     - 30
     - 2
     - 456 s

The netlists were copies of release 1.4's sign-off netlists, run through
``make crossing-matrix-netlist`` with ``CROSSING_TOP_NETLIST`` and
``CROSSING_SLICE_NETLIST``, not from a ``make signoff`` run (the 850 MHz top twice, the
second time with the renamed-flop bad case). They gave the same case lines
and the same misses as the RTL of their grade, seed for seed. Release 1.6's netlists have
not been run. Each bad case adds a few seconds.

Release 1.6's RTL changed two outcomes that the matrix judges:

- The slave reads the core reset through a register loaded at each ``hclk`` edge. In 18
  of the 127 cases at 850 MHz with ``rst_core_n`` alone on a core access, a ``BIST_CTRL``
  start or a BIST result read, the slave took the core's answer at the first ``hclk`` edge
  after ``rst_core_n`` fell and ended the access OKAY, where release 1.5 gave ERROR. The
  core keeps its answer through the reset, and every BIST result read among them carried
  its value from before the reset. At 1 GHz a reset of minimum length lasts four ``hclk``
  cycles, and in one case of each of these rows the ERROR response was still on the bus
  for one edge after the reset ended, so the first access followed one edge late.
- When both resets fall together and the slave sees the core reset end exactly one
  ``hclk`` edge after its own, a ``CTRL`` write held from the first cycle after
  ``hresetn`` is made in the cycle after the reset's own transfer has been loaded with
  the reset values, so a second transfer carries it, which the interface specification
  (Training after reset) allows (review row C3). At 850 MHz this is 30 of 40 cases of the configuration transfer
  with both resets, in every cycle of the handshake, since the lengths of the two resets
  put their ends one edge apart. At 1 GHz it did not occur with seeds 1 and 2. The core
  initializes for 2,048 cycles after the reset, so both transfers were applied before
  ``obs_ready`` rose in every case.

``make crossing-held-write`` took 16 s at 850 MHz and 19 s at 1 GHz with its two bad
cases.

Two outcomes that the specification did not state were written into it: a BIST start that
``hresetn`` interrupts starts BIST when the write reached the core first (15 of 21 cases a
seed at 850 MHz, from ``hclk`` cycle 2 and ``clk_core`` cycle 4), and ``BIST_CYCLES``
counts up during the run.

Limits
~~~~~~

- Each case puts the reset at one random point of its cycle. The status levels have no
  handshake, so they are covered by the cases of the other crossings and the checks of
  ``STATUS``, not by a window of their own.
- The netlist runs use zero-delay cell models, as the BIST run does, so they check the
  netlist's function and its flop names, not its timing across the crossings.
- The bench reads the monitor's state, so the port transcripts' recorder can record it only
  with the monitor bound as well.
- CI runs both grades on the RTL in its top lane, one simulation at a time. CI's total time
  with them was not measured.

Resets used as data
-------------------

A reset that asserts without a clock edge can reach the registers of one decision at
different moments, so one edge can capture a split decision. Release 1.5's AHB-Lite slave
had this: its transfer state, response and read data took ``core_rst_n`` (``rst_core_n``
through ``u_core_reset_in_hclk``) as data, and a core access could end OKAY with read data
0, or raise ``hresp`` one cycle before the ERROR pair. Sign-off does not judge
reset-domain crossings, so ``make reset-data`` checks the synthesized netlists for them.
Sign-off's crossings check, with its reset waiver narrowed to the four synchronizers, was
run on release 1.5's routed 850 MHz top as well (3e20c8d with release 1.6's configuration).
It found no crossing from ``rst_core_n`` into the slave there, so the slave's three entries
matched nothing and the transfer registers were not reported.

The check reads the top's and the slice's netlists with the cells' Liberty views and holds
``test_mode`` and ``scan_en`` at 0. Its sources are the signals that assert without a clock:
the two reset ports and every flop whose clear or preset is not tied off (both stages of
the four reset synchronizers and ``u_ahb.u_early.flag_q``). From each source it follows
every cell input that can still change the cell's output, with pins on one net taking one
value, so the synchronizers' test muxes pass only the stage-2 flop. It stops at flop D
pins, clock gate enables, clock and macro pins and output ports. Asynchronous clear and
preset pins are listed and not judged.

Every endpoint reached must match an entry of ``scripts/reset_data.toml``, each with its
reason, and every entry must be reached, so an entry that a later change makes stale fails
as well. The sources found must equal the file's list.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - source
     - allowed endpoints
     - why no decision splits
   * - ``u_core_reset_sync``
     - ``core_rst_n``, ``obs_ready``, ``fb_ready``, ``pf_valid``,
       ``u_intake.obs_in_valid`` and ``fb_in_valid``
     - one flop, the gated ports, and flags that the registered reset clears within two
       edges
   * - ``u_core_reset_in_hclk``
     - ``u_ahb.core_reset_q``, the ``hclk`` end of every crossing, ``u_ahb.hrdata_q[1]``
     - one flop each, and crossing ends that the next edge clears with the other end
   * - ``u_ahb_reset_sync``
     - every ``u_ahb`` register with a synchronous reset, the configuration clock gate,
       the ``hclk`` end of every crossing
     - the raw ``hresetn`` holds ``hreadyout`` high and ``hresp`` low meanwhile
   * - ``u_ahb_reset_in_core``
     - the ``clk_core`` end of every crossing and the access clock gate
     - the specification lets an interrupted transfer be applied at the edge the reset
       arrives
   * - ``hresetn``, ``u_ahb.u_early.flag_q``
     - ``hreadyout``, ``hresp``, ``u_ahb.state_q``, ``hreadyout_q``
     - as for ``u_ahb_reset_sync``
   * - stage-1 flops
     - their own stage 2
     - the same reset clears the stage-2 flop

The bad case synthesizes a copy of the RTL with release 1.5's ``tpf_ahb_regs``
(``tests/cases/reset_data_core_reset_as_data``) and must fail with
``u_core_reset_in_hclk/stage2_q`` reaching the D pins of ``hresp_q``,
``phase_core_reset_q`` and ``state_q``.

.. list-table::
   :header-rows: 1

   * - netlist
     - endpoints judged
     - result
     - time
   * - 850 MHz synthesis
     - 231
     - pass
     - 6 s
   * - the rectangle's synthesis (``OUTLINE=rect``)
     - 231
     - pass
     - 6 s
   * - 1 GHz synthesis
     - 230
     - pass
     - 6 s
   * - bad case, either grade
     - 266, 36 of them not allowed
     - fails on ``hrdata_q[0,2-31]``, ``hreadyout_q``, ``hresp_q``,
       ``phase_core_reset_q``, ``state_q[0-1]``
     - 9 s with its synthesis

The whole target takes 14 s for one grade with two synthesis threads. The grades differ
by one endpoint: the 1 GHz synthesis builds ``u_ahb.state_q[1]`` without the early flag.

``make reset-split`` shows the same fault in simulation, on the slave alone. A core read
is answered, and ``core_rst_n`` asserts at the edge where the slave takes the synchronized
acknowledge, half a cycle before it in one copy of the slave and just after it in another.
In 64 more copies, ``state_q``, ``hreadyout_q``, ``hresp_q``, ``hrdata_q`` and
``phase_core_reset_q`` each take their value after that edge from either copy, in every
combination, and the copy's own reset follows either timing. Each copy's response must be
OKAY with the answer or the two-cycle ERROR.

.. list-table::
   :header-rows: 1

   * - slave
     - broken responses of 64
     - as
   * - RTL
     - 0
     - every copy ends OKAY with the answer, since ``core_reset_q`` is still 0 at that edge
   * - release 1.5 (the bad case's patch)
     - 40
     - 16 OKAY with read data 0, 16 ``hresp`` high with ``hreadyout`` high and no first
       ERROR cycle, 8 a first ERROR cycle followed by OKAY

The run takes under a second. It models a split as whole registers taking one side of
the edge or the other, not single bits of ``hrdata_q``.

Limits:

- The trace is structural. Logic that reconverges over several cells is not resolved, so
  the check can name an endpoint that does not depend on the source, never the reverse.
- ``u_ahb.hrdata_q[1]`` (``STATUS.CORE_RESET``) takes ``core_rst_n`` itself and can go
  metastable when a read meets the assertion. It is one flop and either value is a correct
  answer, so it is allowed, but its settling time was not computed.
- Only the synthesized netlists were checked, not the netlists after scan insertion and
  routing.
