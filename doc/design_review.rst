Design review
=============

The plan was reviewed by working concrete cases through it, and every fault that could be
shown is listed below with its fix and the test or run that covers it. Rows R1 to R14 come
from the review of the first plan, and rows S1 to S5 from the review of the plan with those
fixes in place. Each fix is part of the plan or the interface specification. Rows H1 to H4
come from a review of the signed-off design before hand-off. Rows E1 to E7 come from a
review of release 1.1's change (``CTRL`` resets to 0x6), worked through the specification
and the RTL before the patch was written. Rows G1 to G5 come from a review of the 1 GHz
speed grade's request against the statement of work, the constraints and the build. Rows P1
to P6 come from release 1.3's power work, found by its checks and runs as it was built.
Rows D1 to D5 come from a review of the rectangular derivative's request against the
statement of work, the top's scripts and constraints, and the build of release 1.3. Rows C1 to
C3 come from the clock-domain crossing matrix, run on the RTL of both grades, rows V1 to V8
from checks of the RTL against the specification (V1 to V4 from release 1.5's directed
tests and mutant checks), and rows W1 to W7 from the reviews of release 1.5's and 1.6's
requests.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 34 16

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A loop over five pages walked three deep. The prefetched pages then hit, a hit opened
       nothing, and they dropped out of the history.
     - critical
     - Every training observation opens its page. Only a miss makes a trigger candidate.
     - ``+test=loop``
   * - R2
     - Slices evicting at different rates appended pages in eviction order, so a replay ran
       many misses ahead of the real order.
     - major
     - The ring position is reserved at open, in open order, and written at close with a
       lap bit.
     - ``make model``, ``+test=loop``
   * - R3
     - The walk depth followed the trigger's confidence while feedback trained the
       prefetched page, so useless later pages were walked deeper.
     - major
     - Confidence gates only its own page's replay. The walk budget is a register.
     - ``+test=feedback``
   * - R4
     - A trigger whose record holds only its own line got its first prefetch from the next
       page in cycle 17.
     - major
     - The fine lookup addresses the index from the slice's pins, the first record line goes
       straight into the ``rpl_`` flop, and merge and duplicate filter share a stage, giving
       14 cycles.
     - ``+test=latency``
   * - R5
     - A page's close crossed its next coarse lookup at full rate, and the page was written
       into both ways with different positions.
     - major
     - A close reads both ways, then writes its way and the other way's recently used bit,
       with the set locked in between.
     - ``make model``, ``+test=loop``
   * - R6
     - A core reset in the middle of a counter read left ``hreadyout`` low, or ended the
       read with OKAY and stale data.
     - major
     - A transfer waiting on the core when its reset asserts ends with ERROR.
     - ``+test=resets``, ``+test=ahb``
   * - R7
     - A core reset alone returned the core's copy of the source mask to its reset value
       while AHB-Lite read back the written one.
     - major
     - The whole configuration is sent again before ``obs_ready`` rises.
     - ``+test=resets``
   * - R8
     - At the first edge after a reset asserted, ``obs_ready`` was still high and the beat
       taken was lost. ``hreadyout`` stayed low into ``hresetn``.
     - major
     - Ready outputs are gated by the asynchronously asserted synchronizer output.
       ``hreadyout`` is high in reset.
     - ``+test=resets``
   * - R9
     - With the ring full and a slow walker, the writer lapped the walker, which then
       replayed unrelated pages.
     - major
     - Counts are 16 bits, and a walker stops once the count is 4,096 ahead of it.
     - ``+test=ring_wrap``
   * - R10
     - BIST waited for ``pf_valid`` to be taken, so a cache holding ``pf_ready`` low delayed
       it without bound.
     - minor
     - BIST discards walkers and stream slots, leaves the port registers alone and waits
       only for internal links.
     - ``+test=bist``
   * - R11
     - At 100 x 94 um and 54%, the 2,921 um\ :sup:`2` left after the macros could not hold
       4,300 scan flops and 20,000 other cells.
     - major
     - The outline follows the sizing rule in the plan (a core of about 104 x 98 um), and
       the die grows with it. Both are recomputed from the first synthesis.
     - synthesis run of the slice, placement run of the slice
   * - R12
     - Top cells outside the column (the feedback register, the corridor's repeaters) were
       fed only by M1 and M2 rails, about 2.6% drop at the feedback register.
     - major
     - M5 and M6 straps run over every top-level row.
     - drop analysis of the top
   * - R13
     - The macros' Liberty already charges about 2.4 mW each, so adding the stated 3, 2 and
       5 mW counted most of it twice.
     - minor
     - Adders of 0.6 mW on each 256x64 and 2.6 mW on each 2048x39. The 256x34 stays at its
       Liberty figure.
     - drop analysis of the slice, drop analysis of the top
   * - R14
     - After reset the ring held unknown words, and a walker reaching the position of a
       page still open sent an unknown page.
     - major
     - A 2,048-cycle zero sweep of the ring after reset and BIST, with the count starting at
       4,096 so that zero words read as not written.
     - four-state reset simulation, ``+test=ring_wrap``
   * - S1
     - With the cache holding ``pf_ready`` low, replay beats could leave only through the
       issue stage, which the full prefetch register blocked, so BIST never started.
       Feedback could also keep the slice links busy.
     - major
     - From a BIST start the issue stage discards its merge stage and every arriving
       ``rpl_`` beat and keeps only the prefetch register. Feedback stops at the port, ahead
       of the slice links, until re-initialization ends.
     - ``+test=bist``
   * - S2
     - An ``hresetn`` alone left the core with the old configuration, which was resent
       only after a core reset. An ``hresetn`` during a configuration transfer lost the
       sender's place and left ``obs_ready`` low for good.
     - major
     - The whole configuration is sent after either reset ends, and restarts if a reset
       interrupts it. ``obs_ready`` is low from ``hresetn`` until that transfer completes.
     - ``+test=resets``, ``+test=ahb``
   * - S3
     - Ring slots not yet written in the current lap passed the one-bit lap check and
       returned stale pages. This happened for a page open over 4,096 opens, a close whose
       write was skipped or dropped, and the 16-bit distance wrapping after 65,536 opens.
     - major
     - The reservation count goes to every slice (``pos_count``), a page 2,048 positions
       behind is closed by force, every close writes the ring even when its index update is
       dropped, and positions below 4,096 are dropped until the count first reaches 8,192.
     - ``+test=ring_wrap``, ``make model``
   * - S4
     - An AHB-Lite write whose address phase came just after ``hresetn`` rose was accepted
       and lost.
     - major
     - The address phase is held in a register that only ``hresetn`` clears, and
       ``hreadyout`` stays low in its data phase until the internal reset ends. The access
       is then made.
     - ``+test=ahb``, ``+test=resets``
   * - S5
     - Scan capture through the SRAM collars (``test_mode`` 1, ``scan_en`` 0) was timed in no
       mode, so hold on those paths was never checked or repaired.
     - major
     - A ``capture`` mode (``test_mode`` 1, ``scan_en`` 0, 10 ns clocks) is used for hold
       repair and for the project's flat timing at both corners. ``clk_core`` and ``hclk``
       are pulsed separately in capture. The locked limits name only ``func``, ``bist`` and
       ``shift``, so ``capture`` is a fourth mode of each level's sign-off configuration.
     - hold repair of each level, flat timing of both levels in capture, sign-off's
       ``capture`` mode
   * - M1
     - A page touched in every even cycle while the same slice opens a page in every odd
       cycle was never forced closed nor evicted, so after 8,192 opens its close would be
       skipped and a stale word would read as current.
     - major
     - A forced close may go in a cycle whose observation touches the page, carrying the
       record with the touch applied, and while the slice's close buffer holds only an
       eviction's close that leaves in that cycle, so a slice that evicts in every other
       cycle still closes the page by force.
     - ``make model`` (history), ``+test=ring_wrap``, ``make close-ring`` (``hot_sixth``,
       ``hot_second``)
   * - M2
     - With forced closes of other slices on one ring bank, a slice evicting every cycle
       could fill its close buffer of four.
     - major
     - A forced close goes only while the slice's close buffer is empty or holds only an
       eviction's close that leaves in that cycle, and the sequencer's forced close
       register is free, so it always joins an empty buffer; the RTL asserts that the
       buffer never overflows.
     - ``+test=contention``, the RTL assertion in every run
   * - M3
     - A lookup that starts one cycle after a close update on its set reads the old index
       entry and then the new record, and replayed another page's lines.
     - major
     - The lookup loads nothing when its way now holds another page, and the new record when
       it holds the same page.
     - ``make model`` (bank), ``+test=loop``
   * - M4
     - Walkers had no order among themselves on the ring banks.
     - minor
     - Each bank serves the zero sweep, a close's write, a new trigger's read, then walkers,
       lowest first.
     - ``+test=contention``
   * - H1
     - ``scan_en`` was held by case analysis in every mode, so its transition into the scan
       flops' SE pins was timed nowhere, and its fan-out got no hold check in a mode where
       it switches.
     - major
     - ``scan_en`` is free in shift and capture and timed from its port, launched at the
       test clocks' falling edge (2.0 ns budget at the top, 3.0 ns at the slice). The
       slice's views keep its arcs. Launched at the rising edge it missed hold by 242 ps
       into the slices.
     - flat timing of both levels in shift and capture, sign-off's ``shift`` and
       ``capture`` modes, ``tests/cases/scan_en_held``
   * - H2
     - A slice BIST engine whose down elements stopped after one word passed every run,
       because the SRAM models planted only stuck bits, which an up element always finds.
     - major
     - The models also plant coupling faults with the aggressor above the victim, and
       ``bist_fault`` puts one in the even ring bank, every index way 1 and every record
       way 0.
     - ``+test=bist_fault``, sign-off's mutants (the down-element mutant is caught),
       ``make bist-netlist``
   * - H3
     - The routed top's picture hid the column and both ring banks under M7 wiring, so the
       floorplan could not be judged from it.
     - minor
     - Pictures of both levels with the macros outlined and named and the signal wiring
       hidden.
     - ``runs/tpf_top_floorplan.png``, ``runs/tpf_slice_floorplan.png``
   * - H4
     - The slice's sign-off configuration listed the ring SRAM's model twice.
     - minor
     - One entry is kept.
     - ``signoff validate``, the slice's sign-off
   * - E1
     - With only the reset value changed, the bench and model still expected 0x7: six
       runs failed (``read of 004 gave 00000006``, trained counter 0), and no run tested
       the 1.1 behaviour.
     - critical
     - The bench and model reset ``CTRL`` to 0x6 and write 0x7 before training, with new
       checks for each reset case.
     - the bench (release 1.1's, now in ``tb/``): ``resets``, ``release``, ``ahb``, ``feedback``
   * - E2
     - The four-state reset check still passed with the change, but with 0 prefetches
       instead of 1,056, so its traffic no longer reached the replay streams.
     - major
     - Its stimulus writes 0x7 once ``obs_ready`` is high and fails when no prefetch comes.
     - ``make xcheck``, ``tests/cases/xcheck_no_training``
   * - E3
     - After ``hresetn`` alone the draft said no prefetch is issued and the counters stay
       0; the RTL issued 98 prefetches from work already queued, and kept its counters.
     - major
     - The specification limits that to a core reset, and says what continues after
       ``hresetn`` alone.
     - ``resets`` (no training after ``hresetn`` alone)
   * - E4
     - A write held from the first ``hclk`` cycle after ``hresetn``, with ``rst_core_n``
       released later: no transfer is sent while the core is in reset, so the held write
       goes first and the single transfer carries 0x7, not the draft's two transfers.
     - major
     - The specification gives both orders, by ``STATUS.CORE_RESET``.
     - ``release``: the held write with the core out of reset, with ``rst_core_n`` still
       low, and with ``rst_core_n`` released on either side of the edge
   * - E5
     - OWN_REPLAY and ``WALK_BUDGET`` are read when a coarse lookup compares tags and
       when a walker starts, so a trigger taken two cycles before the apply edge got the
       new OWN_REPLAY with the old ENABLE.
     - minor
     - The specification states when each field is read. The RTL is unchanged.
     - ``ahb``: a trigger at each offset from -8 to 3 around the apply edge; a walk that
       the apply edge overtakes is in ``make walk-budget`` (row V3)
   * - E6
     - A transfer that ``hresetn`` interrupts can still be applied at the edge where the
       reset reaches the core, so two beats train while ``CTRL`` reads 0x6.
     - minor
     - The specification states the case. The RTL is unchanged, since release 1.1 changes
       only the reset value.
     - ``release``: ``hresetn`` in each core cycle of the transfer's flight
   * - E7
     - The specification did not say whether BIST keeps ``CTRL``; "initializes as after
       reset" could be read as ENABLE 0.
     - minor
     - Both documents say that BIST keeps ``CTRL`` and the core's copy.
     - ``bist`` (the engine trains again after BIST without a write)
   * - G1
     - Only the clock period was named as the grade's setting, while the slice's link
       budgets (650, 370 and 630 ps), its scan port budgets (0.235 ns) and the top's
       crossing bounds (1,176 ps) also follow from 1.176 ns. Kept at 1.000 ns, ``rst_n``
       would keep 595 ps inside the slice where it needs 600 ps.
     - major
     - The constraints derive every such figure from the grade's period by the plan's rule
       (560, 280 and 540 ps, 200 ps, 1,000 ps at 1 GHz), and the plan's Speed grades
       section tables them.
     - sign-off of ``tpf_slice_1ghz`` and ``tpf_top_1ghz`` (sdc and slack)
   * - G2
     - A flow variant separates only the results, so a 1 GHz build could overwrite the
       slice views, synthesis or patched copy that the 850 MHz top is signed off against,
       unseen by the top's DEF hashes.
     - major
     - Each grade builds in a folder of its own (``build/``, ``build/1ghz/``), and
       ``make signoff`` compares SHA-1 of the slice's DEF, GDS, LEF and Liberty, both top
       DEFs and each mode's SDC as sign-off reads it with a build of release 1.1.
     - ``runs/release_1v1.sha1`` in release 1.2's ``make signoff`` (since release 1.3 the top
       LEF against ``runs/release_1v1_top_lef.sha1``, ``make handoff-check``)
   * - G3
     - Under the release bars nothing may be open, and ``make signoff`` stopped at the
       first failure, so a missed 1 GHz target would also have skipped the 850 MHz grade.
     - major
     - The grades run side by side, each stops only itself, a grade with pending rows runs
       without the release bars and ends open, and each grade's verdict is printed.
     - ``make signoff SIGNOFF_FLAGS=--release``
   * - G4
     - Lock and design checks alone left the grade's new constraints and its bench at
       1.000 ns (twice ``hclk``'s rate, so every crossing and reset case moves in phase) out
       of CI.
     - minor
     - CI runs the grade's bench on both levels, ``--early`` on both and the grade's slice
       through global placement with its gates.
     - ``make ci``, lanes ``grade_function`` and ``grade_layout``
   * - G5
     - The bench was not locked when the request was read.
     - minor
     - ``tb/`` (then with release 1.1's bench as a patch) is locked; open items go in
       ``signoff/pending``.
     - ``signoff lock``
   * - P1
     - The SRAM and ring-bank clock buffers copied the nearest leaf buffer of the register
       tree. With the collars' bypass registers gated, the nearest leaf could sit behind a
       gate that only test mode opens, and every bench run failed on the routed slice.
     - critical
     - Only leaf buffers with no clock gate above them are taken
       (``flow/scripts/clock_leaves.tcl``).
     - sign-off's gatesim on the final netlist (it failed all twelve runs before the fix)
   * - P2
     - Gating the prefetch output register would hold ``pf_line`` while ``pf_valid`` is low,
       where release 1.2 shows the filter's next line. The specification says nothing of
       ``pf_line`` then, and the bench passes, but a port changes.
     - major
     - The issue stage's output register and input buffer heads stay on the free clock, so
       every port keeps release 1.2's value in every cycle.
     - ``make port-transcripts`` and its bad case ``tests/cases/port_transcript_data_held``
   * - P3
     - A walker gated whole kept ``fine_depth`` while ``fine_valid`` was low, a slice input.
     - major
     - The walker's gate also opens while its depth is not 1, so the fine lookup flops load
       the same depth in every cycle as before.
     - ``make port-transcripts``, which compares every slice instance's ports, and its bad
       case ``tests/cases/port_transcript_depth_held``, rejected in 10 of the 12 runs at
       ``u_slice0.fine_depth`` (the top's ports alone pass it)
   * - P4
     - With its load muxes gone and gates added, the slice's netlist made the 54% rule give
       a core of 102.708 x 96.120 um, over the locked die area and wider than the top's L
       allows.
     - major
     - Both grades hold the core to release 1.2's 102.546 x 96.120 um whenever the rule
       gives a larger one, at 54.08% starting utilization.
     - floorplan log (``OUTLINE core held to the released``), sign-off's goals (die area)
   * - P5
     - The four-state check drove its own 1.176 and 2.0 ns clocks in both grades, and never
       looked at registers behind a gate or at the words that AHB-Lite reads.
     - major
     - It runs each grade's periods from the design description, reads every register
       after reset, and judges every register behind a gate.
     - ``make xcheck`` with ``tests/cases/xcheck_gate_closed_in_reset`` and
       ``tests/cases/xcheck_bist_cycles_reset``
   * - P6
     - A queue kept as one array with a clock gate per entry reads as a memory, which the
       mutation check's prover could not model.
     - minor
     - Each gated queue entry and page table record is a register of its own block.
     - sign-off's mutants
   * - D1
     - A rising-edge ``scan_en`` launch in the derivative. The flow's mode false-paths
       ``scan_en`` hold and launches it from ``clk_core`` alone, so hold repair would not see
       the ``hclk`` launch, which arrives 130 to 217 ps earlier at FF (flat timing about
       -134.8 ps at FF and -226 ps at SS). The unchanged slice was also signed off against a
       falling-edge window.
     - major
     - The derivative keeps the L's ``scan_en`` timing, a tree within 1.0 ns changed at the
       test clocks' falling edge, and the integration notes give one timing for both
       outlines.
     - the derivative's flat timing in shift and capture at SS and FF
       (``make OUTLINE=rect flat-timing``)
   * - D2
     - Both tops are the module ``tpf_top`` and the build names its folders after the level,
       so the derivative in the 850 MHz folders overwrites the L's results and views, and in
       folders of its own rebuilds a second slice. Sign-off's levels check needs the 850 MHz
       slice's report, which nothing waited for.
     - major
     - The derivative builds under ``build/rect/``, reads the 850 MHz slice's views by path,
       refuses every slice target, and signs off its top only after the slice's sign-off has
       passed. Its manifest gives the path and SHA-1 of each slice view.
     - ``make OUTLINE=rect handoff-check-slice``, which fails with the 1 GHz slice's views
   * - D3
     - The floorplan check chose its plan by the DEF's design name, ``tpf_top`` in both
       outlines. A correct rectangle failed on the missing notch and its 96 north pins, and
       adding the north edge to that rule would pass an L with misplaced pins. The feed-point
       check expected 13 and 13 bumps, and the LEF comparison with release 1.1 cannot pass on
       a rectangle.
     - major
     - Every check that depends on the outline reads the outline, the slot and the pin
       edges from that outline's flow configuration. Only the L compares its LEF with
       release 1.1's.
     - bad cases ``tests/cases/rect_pin_east`` and ``tests/cases/rect_die_wide`` in the
       floorplan, LEF and GDS checks, ``tests/cases/feed_points_moved_rect``
   * - D4
     - ``make signoff`` matched pending rows of its own checks by the bare check name, so a
       row for the derivative's flat timing would have turned an L grade's flat-timing
       failure into an open item.
     - major
     - Rows of own checks are keyed ``CHECK@OUTLINE-GRADE`` (for example
       ``flat_timing@rect-850``), and a level's rows by its level name.
     - the release run
   * - D5
     - A power goal set from the derivative's own first run would pass a derivative that
       had lost its clock gating (release 1.2's 83.35 mW).
     - minor
     - The derivative's goal is the L's 69.2 mW, since the RTL, the slices and the ring banks
       are the same.
     - the derivative's sign-off power and ``make OUTLINE=rect power-target``
   * - C1
     - A ``BIST_CTRL`` write interrupted by ``hresetn`` alone started BIST in some cycles of
       its handshake and not in others, and the specification did not say which outcome
       is right.
     - minor
     - The interface specification states that BIST starts when the write reached the core
       before the reset, and that ``STATUS.BIST_BUSY`` shows it after the reset.
     - ``make crossing-matrix``, ``bist_start`` with ``hresetn``
   * - C2
     - A read of ``BIST_CYCLES`` in the first cycle after ``hresetn``, with a start that had
       reached the core, gave a small count, not the reset value or an earlier result.
     - minor
     - The interface specification states that ``BIST_CYCLES`` counts up while BIST runs.
     - ``make crossing-matrix``, ``bist_start`` with ``hresetn``
   * - C3
     - Both resets fall together and the slave sees the core reset end exactly one
       ``hclk`` edge after its own. A ``CTRL`` write held from the first cycle after
       ``hresetn`` then goes in a second transfer, after one with the reset values, where
       the specification (Training after reset) had the single transfer after the resets
       carry it. No port shows the difference, since the core initializes for 2,048
       cycles and both transfers are applied before ``obs_ready`` rises.
     - minor
     - The specification states both outcomes, and the check accepts both. The RTL is
       unchanged.
     - ``make crossing-matrix``, ``cfg`` with both resets (30 of 40 cases at 850 MHz take
       the second transfer), ``make crossing-held-write``
   * - V1
     - A BIST start that ``hresetn`` cut off three ``hclk`` edges after its address phase
       had already started BIST, so the start held from the first cycle after the reset got
       ERROR. The specification did not say whether a cut-off start takes effect.
     - minor
     - The specification says that it does when its request reached the core first, and
       that ``STATUS.BIST_BUSY`` tells which. The RTL is unchanged.
     - ``resets`` (BIST runs once after a start cut off by ``hresetn``)
   * - V2
     - The specification did not say whether a configuration transfer made while BIST runs
       is applied, or what ``hresetn`` alone does to a running BIST.
     - minor
     - It now says that the write is sent as usual, that BIST runs to its end under
       ``hresetn``, and that the engine trains by the configuration in force when
       ``obs_ready`` rises again.
     - ``resets`` (a configuration transfer under each reset while BIST runs)
   * - V3
     - A walk that the apply edge overtakes: with ``WALK_BUDGET`` going from 4 to 1, triggers
       taken 7 and 6 core edges before the apply edge walked 3 and 2 pages. The walker
       compared its page count with the sequencer's copy of the budget at every page, where
       the specification reads the budget once, when the walker starts.
     - minor
     - The walker loads the budget into a register of its own when it starts and ends the
       walk by that copy, so a write applied later does not change a running walk.
     - ``make walk-budget``
   * - V4
     - Three slices' closes contend for one ring bank: slice 2's stale pages are force-closed
       while slice 1 evicts one page a cycle onto the same bank. Slice 1's closes back up
       through the sequencer's link buffer into its close buffer, whose oldest entry is
       pushed out, so one ring write of twelve is lost. The specification never drops a
       ring write (Page table, Slice links).
     - major
     - Fixed at the cause, the order on a ring bank. The sequencer keeps a slice's forced
       close in a register of its own, apart from the evictions' closes, and each bank
       writes evictions' closes first and forced closes after them, each round robin by
       slice. A slice decides a forced close only while that register is empty
       (``close_forced_ready``) and its close buffer is empty or holds only an eviction's
       close that leaves in that cycle (row M1). At most one eviction is made a cycle in
       the whole engine, so evictions' closes are written as they arrive, and no close
       waits behind a forced one.
     - ``make close-ring``
   * - V5
     - ``tpf_top`` did not pass ``REPLAY_STREAMS`` to its slices, so every slice kept its
       own default of 12 stream slots whatever the top's value, while the sequencer had the
       top's number of walkers. The specification gives each slice ``REPLAY_STREAMS`` slots.
     - major
     - ``tpf_top`` passes the parameter to every slice instance. The flow builds the slice
       and the top with one value, and synthesis of the top fails when a slice instance
       carries another.
     - ``make replay-streams``
   * - V6
     - The AHB-Lite slave's transfer state machine used the core reset synchronized into
       ``hclk`` as a next-state input of its state, response and read data registers. That
       output asserts without a clock, so one ``hclk`` edge could capture split decisions:
       an access ending OKAY with wrong data, or ``hresp`` high with ``hreadyout`` low ahead
       of the ERROR pair.
     - major
     - The transfer logic reads a copy of the synchronized core reset taken at each
       ``hclk`` edge. Only the crossing ends and ``STATUS.CORE_RESET`` take the
       synchronizer's output itself. The specification gives the edges (AHB-Lite
       registers). The core keeps its answer through a core reset, so an acknowledge that
       the slave synchronized before the reset still reads its data.
     - ``make reset-data``, ``make reset-split``
   * - V7
     - ``tpf_issue`` drove ``pf_valid`` from its register, which only the registered core
       reset clears, so a beat waiting on ``pf_*`` stayed valid for one or two edges into a
       core reset and was handed over there, and at power-up ``pf_valid`` could be high with
       an arbitrary line.
     - major
     - ``pf_valid`` is the register gated with the core reset synchronizer's output, which
       falls without a clock edge, as ``obs_ready`` and ``fb_ready`` are.
     - sign-off's bench, ``make pf-reset``
   * - V8
     - Twelve stale pages of one slice at consecutive positions are closed by force one after
       another, alternately on the two ring banks, each once the sequencer has written the
       one before. The other slices evict pages of each parity in turn, so that every
       close's bank is taken by evictions' closes while it waits, about 28 cycles a close.
       With a forced close distance of 3,840, the last two reached the sequencer 4,123 and
       4,136 behind the count and were skipped at the ring. A lap later, while the page at
       *q* + 4,096 was still open, the older word in the slot read as current and a walk
       sent its page.
     - major
     - A page is closed by force once it is 2,048 behind the count. Evictions' closes keep
       their bank turns and the sequencer's storage and the slice links do not change. The
       specification derives from the links' worst case that every close is written at most
       3,571 behind the count, for piles on one bank, on alternating banks and in several
       slices at once (Page table, Forced close timing).
     - ``make close-ring`` (``pile_mixed``, ``pile_walk``), with the distance of 3,840 as
       its bad case
   * - W1
     - Sign-off's bench may not reach inside the design and has at most twelve runs, so a
       transfer in flight and a clock gate's activity cannot be judged there.
     - major
     - The crossing monitor and the gate checks are project runs bound to the design, and
       the new cases went into the existing runs.
     - ``make crossing-matrix``, ``make mutant-kills``
   * - W2
     - New cases in ``workload`` or ``latency`` would move the power window and the power
       goals, whose margins are 0.15% to 0.7%.
     - major
     - No case was added to either run. Their transcripts and figures are unchanged.
     - sign-off bench figures, ``make port-transcripts``
   * - W3
     - A slice link comparison with release 1.3's RTL compares ``rtl/`` with itself and
       cannot fail.
     - major
     - The slice links are compared with release 1.2's RTL, with the P3 bad case.
     - ``make port-transcripts``, ``tests/cases/port_transcript_depth_held``
   * - W4
     - A failing case in a sign-off run would fail the bench, gate-level, mutant and
       transcript checks of all five levels at once.
     - major
     - A case that shows the RTL against the specification stays in a project run and
       fails there under a pending row keyed by check, outline and grade. Sign-off's runs
       keep only passing cases.
     - ``make walk-budget``, ``make crossing-held-write``, ``make close-ring``
   * - W5
     - CI has no final netlist.
     - minor
     - The crossing matrix runs on the RTL in CI and on each top's assembled final netlist in
       ``make signoff`` only.
     - ``make crossing-matrix-netlist`` in ``make signoff``
   * - W6
     - The testbench let ``pf_valid`` stay high for two edges into a core reset and left the
       beats taken there unjudged, where the interface specification (Top ports) has it fall
       at once with ``rst_core_n``. The check hid row V7's defect.
     - major
     - Every run checks that ``pf_valid`` is low whenever ``rst_core_n`` is low, from the
       instant it falls and at every edge, and that no beat is handed over then, from a
       random state at power-up too.
     - sign-off's bench, ``make pf-reset``
   * - W7
     - Sign-off's reset crossing waiver covered every endpoint of both resets, while its
       reason covers only the release through the synchronizers. It hid the core reset's
       assertion used as data by the ``hclk`` transfer state machine (row V6).
     - major
     - The reset scheme names the four reset synchronizers. The registered core reset, the
       slave's copy of the core reset, ``STATUS.CORE_RESET`` and the ``hclk`` ends of the
       register crossings each have an entry with their own reason, and any other register
       that a reset reaches is reported.
     - sign-off's crossings on each top, ``make reset-data``

The review also asked for each reset's minimum length. The interface specification states
it, and ``+test=resets`` applies every reset at that length.

Rows M1 to M4 come from the project's own model checking (see Protocol models).
