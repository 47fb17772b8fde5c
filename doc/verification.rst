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
  next page's first line by cycle 14 (cycle 0 being the observation's handshake).
- Otherwise a prefetch must be *legal*: a line that some record has held since the last
  index sweep, confidence 1 to 3, and depth 0 only for a page that opened on a miss.

Always checked: a prefetch never repeats one of the 32 before it, a held ``pf_*`` beat does
not change before ``pf_ready``, ``obs_ready`` and ``fb_ready`` fall with ``rst_core_n`` and
stay low through it and in the first cycle after, ``pf_valid`` is low from the third edge of
a core reset, ``hreadyout`` is high while ``hresetn`` is low, ERROR responses take exactly
two cycles, and control outputs are never unknown after reset. Counters are read back and
compared with the bench's own counts (accepted, trained, opened, issued, feedback), and in
line-exact runs also with the model's triggers, fine lookups, duplicates and drops.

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
       pages. Prints ``first_prefetch_cycles`` (worst case), fails above 14.
     - R4
   * - ``feedback``
     - A trigger page and four later pages over seven passes. Useful and late feedback
       raise, useless lowers to 0 and saturates, dropped and feedback for an unknown page
       change nothing, feedback is ignored with ``FB_ENABLE`` 0. The useless page stops
       while the trigger page's own lines go on, and a trigger page at 0 still walks.
       ``WALK_BUDGET`` 1 and 0 (drop counted), ``OWN_REPLAY`` 0, ``ENABLE`` 0, source mask
       and non-demand observations.
     - R3
   * - ``loop``
     - Twenty pages in one slice, three passes with prefetch hits: coverage of the third
       pass at least that of the second. Pages from two slices interleaved, one slice
       evicting twice as fast: walk depths follow the miss order. A page reopened 1 to 6
       cycles after the observation that evicts it, then a second page in its set: later
       triggers use its newest position only. Feedback 3 cycles before to 4 after its
       page's close: no update lost. Two closes on one set in consecutive cycles.
     - R1, R2, R5
   * - ``ring_wrap``
     - Over 8,200 opens. A page held open from position 8,192 is closed by force and its
       walk replays the pages after it. A walk passes position 12,288, still open, whose
       slot holds that page's word from the previous lap. Triggers whose entries point two
       laps back end at the lap check.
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
       during a core reset.
     - R6, S2, S4
   * - ``resets``
     - Core reset alone at 8 cycles in mid-traffic, configuration kept and resent
       (source mask), a write during a core reset and a core reset during a configuration
       transfer. ``hresetn`` alone at 4 cycles in mid-traffic, the engine keeping its pages,
       index and ring, a write in the first ``hclk`` cycle after. Both resets together.
       Each reset in each cycle of a counter read, and a read in the first cycle after
       each reset.
     - R6, R7, R8, S2, S4, reset lengths
   * - ``bist``
     - BIST started with ``pf_ready`` held low, a prefetch waiting, feedback and
       observations held valid. All 18 SRAMs pass, ``BIST_CYCLES`` is printed as
       ``bist_cycles`` (20,480 to 25,000), the waiting beat is delivered unchanged and
       nothing else, and the engine trains again.
     - R10, S1
   * - ``bist_fault``
     - Stuck bits planted in one ring bank, one index way and one record way, with a second
       fault in the index way so that the first failing read in time is not the lowest
       address. ``BIST_FAIL`` and every ``BIST_ADDR`` are read back.
     - memory BIST

The fault run takes the SRAM models' own plusargs, ``+fault<N>_path``, ``_addr``, ``_bit``
and ``_value`` for *N* = 0 to 3, and works out the expected ``BIST_FAIL`` bits and first
failing addresses from them (March C- over stuck read bits: a stuck 1 first fails in the
second element going up, a stuck 0 in the third). Its entry is:

.. code-block:: text

   +test=bist_fault
   +fault0_path=u_history.u_ring_odd.u_sram.u_macro +fault0_addr=1000 +fault0_bit=7 +fault0_value=1
   +fault1_path=u_slice2.u_index.u_way1.u_sram.u_macro +fault1_addr=200 +fault1_bit=20 +fault1_value=1
   +fault2_path=u_slice1.u_record.u_way0.u_sram.u_macro +fault2_addr=77 +fault2_bit=63 +fault2_value=0
   +fault3_path=u_slice2.u_index.u_way1.u_sram.u_macro +fault3_addr=100 +fault3_bit=3 +fault3_value=0

A run of ``bist_fault`` without any fault fails, as does one whose fault the SRAM model
cannot plant.

Results on the RTL
------------------

All runs were built once in Verilator (``--binary --timing``), as sign-off builds the
bench, and run from the project root with ``+period_ns=1.176``. Times are wall-clock
seconds of the run alone on a loaded machine. The same runs pass and fail the same way in
the four-state simulator.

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
     - 0.5
     - ``obs_accepted_per_kcycle`` 1000, 1,265 prefetches issued
   * - ``latency``
     - pass
     - 3,004
     - 0.2
     - ``first_prefetch_cycles`` 14 (own page 9, next page 14), 8 triggers line-exact
   * - ``feedback``
     - pass
     - 7,083
     - 0.3
     - 26 triggers line-exact
   * - ``loop``
     - pass
     - 17,683
     - 0.8
     - 52 then 56 of 60 lines covered on passes two and three, 39 triggers line-exact
   * - ``ring_wrap``
     - pass
     - 10,782
     - 0.5
     - 8,224 opens
   * - ``contention``
     - pass
     - 5,002
     - 0.2
     - 684 drops and 146 duplicates counted
   * - ``ahb``
     - pass
     - 5,557
     - 0.3
     -
   * - ``resets``
     - fail
     - 20,413
     - 0.9
     - see below
   * - ``bist``
     - pass
     - 25,668
     - 1.3
     - ``bist_cycles`` 20,502
   * - ``bist_fault``
     - pass
     - 24,639
     - 1.1
     - SRAMs 1, 8 and 11 reported at 1000, 77 and 200

The ten runs take about 6 seconds together, well inside the 40 seconds allowed.

``resets`` fails on one check. A counter read whose address phase falls in the first
``hclk`` cycle after ``rst_core_n`` rises ends with ERROR (in cycle 17,689). The
specification gives ERROR only when ``rst_core_n`` is low as the transfer starts or falls
before the answer, so the read must wait and return the cleared counter. A read one
``hclk`` cycle later is answered.

Random start states
-------------------

Sign-off runs the netlists from random starts. On the RTL we ran the four-state simulator
with every flop and memory of ``tpf_top`` started from random two-state values (four seeds)
on ``latency``, ``ahb``, ``resets`` and ``bist``, and a Verilator build with random initial
values (``--x-initial unique``, three seeds) on ``latency``, ``loop`` and ``bist``. The
bench's own checks gave the same results as from a zero start in every run. With two seeds
in each simulator, an immediate assertion in the close unit fails at the first clock edge,
before reset has acted. The four-state simulator reports it and goes on, and Verilator stops
there.

Limits
------

- A walker that the count overtakes while it walks cannot be made from the ports, because
  no port slows a walker by 4,096 cycles. ``ring_wrap`` covers the static case, an entry two
  laps old, and the forced close that keeps slots written.
- Under contention the bench checks only that prefetches are legal and that drops are
  counted, since the order in which full queues drop is left open.
- Lines missing as duplicates are excused when issued within the 32 beats before their
  trigger or during it, which is slightly wider than the filter's own window.
- ``pf_valid`` may stay high for two edges into a core reset, which the design does from a
  random start. The specification does not say when it falls, and the bench ignores beats
  taken in those edges.
- The reserved bits of ``CTRL`` and ``WALK_BUDGET`` are not read back, because their read
  value is not specified.
- Every AHB-Lite transfer takes at least one wait state. A configuration write that "ends
  without waiting" is taken to mean one that does not wait for the core, and may take one.
