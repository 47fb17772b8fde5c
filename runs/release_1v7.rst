Release 1.7
===========

Release 1.7 is commit b98b10c. It mends the forced close of a page that its touches keep
open in a slice that evicts in every other cycle (review row M1), and lays out and signs off
all five levels again under the same limits. The slice's ports do not change. The release
run is one ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of b98b10c with an
empty build folder, from 19:49 to 21:54 on the machine's clock (2 h 4 min, the slice
sign-offs 39 to 41 min and the tops' 60 to 74 min).

The mend
--------

Release 1.6 let a slice decide a forced close only while its close buffer was empty, and
only in a cycle with no eviction. An eviction's close joins the buffer at the end of its
cycle and leaves in the next, so in a slice that evicts in every other cycle the buffer was
never empty in a cycle without an eviction. ``make close-ring``'s new ``hot_sixth`` run on
release 1.6's condition::

    FAIL close ring bench: cycle 7218: page X 0001007dc of slice 0 was still open 4159
    positions behind the count at its touch in cycle 7095, and was closed by force at cycle
    7097, 4161 behind; expected a forced close from 3840 to 4095 behind and an open at its
    next touch

``tpf_close`` now gives room while the buffer is empty or holds only an eviction's close
that leaves in that cycle, and the sequencer's forced close register is free, so the forced
close still joins an empty buffer. On release 1.7's RTL page X is closed by force 3,844
(``hot_sixth``) and 3,841 (``hot_second``) behind the count and opened again at its next
touch. Sign-off's mutant draw of the new RTL leaves the survivors of release 1.6's, and
slice mutant 8 now stands on the new condition; its project case was made again on the new
line.

Piles of forced closes
----------------------

Workloads built to make the last forced close of a pile late, with a model of the page
tables in the bench that lays out the stream cycle by cycle, gave at the sequencer:

.. list-table::
   :header-rows: 1

   * - run
     - worst forced close, behind the count at the sequencer
   * - ``pile_bank``: twelve stale pages on one bank, the other slices evicting that
       parity in every cycle in which one waits
     - 3,951
   * - ``pile_runs``: the same, with the pile's slice evicting its own newer pages in runs
     - 3,969
   * - ``pile_search``, seeds 1 to 20 (1 to 4 in ``make close-ring``)
     - 3,910
   * - ``pile_mixed``: twelve stale pages on alternating banks, the other slices evicting
       each parity in turn
     - 4,136, two closes skipped at the ring

Each forced close of ``pile_mixed`` waits about 28 cycles at the sequencer, since the
evictions always hold the bank of the one waiting, and the slice decides the next only
once it is written. On release 1.6's RTL ``pile_bank`` and ``pile_mixed`` give the same
figures, and ``pile_runs`` leaves two pages of the pile open. Evictions' closes must keep
their bank turns, so no change of the slice's own rule bounds this case; it stays a listed
miss (review row V8, ``signoff/pending``), run in ``make signoff``.

The first layout and the power goals
------------------------------------

The mended RTL was first laid out at e44f362 with every level signed off in part (bench,
size, placement, routing, power, timing). The slice's clock tree then drew 0.79 mW against
release 1.6's 0.70 mW: 71 of its leaf buffers sat on free-running branches, against 53.
With the tops' own cells and ring banks from their power runs, four slices made the tops
69.55 mW (850 MHz, goal 69.2), 82.16 mW (1 GHz, goal 82.0) and 69.35 mW (rectangle).

Three tree settings were tried from the same placement, the 850 MHz slice signed off for
power alone:

.. list-table::
   :header-rows: 1

   * - tree
     - buffers
     - leaf buffers' internal power
     - slice power
   * - BUFx12f leaves (release 1.6's settings)
     - 289
     - 0.32 mW
     - 13.64 mW
   * - clusters of 30 sinks within 60 um
     - 357
     - 0.27 mW
     - 13.58 mW
   * - BUFx6f allowed at the leaves
     - 315
     - 0.28 mW
     - 13.58 mW
   * - both
     - 373
     - 0.19 mW
     - 13.46 mW

The last is the slice's setting now (e5e97b6). Its setup slack at SS fell from 191.5 to
147.3 ps at 850 MHz and from 51.8 to 40.5 ps at 1 GHz.

The build before the release
----------------------------

All five levels were built at e5e97b6 at the release run's thread counts and signed off in
part with ``--record`` (bench, size, placement, routing, timing, and the slices' power),
which wrote ``runs/signoff.csv``. A partial top run charges the slices only their Liberty
power, so the tops' power stays release 1.6's figure in that file; the release run's top
power lies within its 2%. Flat timing, the targets and the hand-off ran on that build, and
``make views-sha1-record`` wrote ``runs/release_1v7_views_*.sha1`` from it. The release run's
layouts and sign-off figures equal that build's, and every hand-off view its record.

Verdicts
--------

::

    === grade 850
    OPEN close_ring_pile_mixed 4 s (pending)
      SIGNOFF PASS tpf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS tpf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    GRADE 850: OPEN
    === grade 1ghz
    OPEN close_ring_pile_mixed 4 s (pending)
      SIGNOFF PASS tpf_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS tpf_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    GRADE 1ghz: OPEN
    === grade rect
      SIGNOFF PASS tpf_top_rect: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    GRADE rect: PASS

Every other step passed: 30 of each L lane's and 16 of the rectangle's, the mutant kills,
the close ring workloads with their three bad cases, flat timing, the targets, the feed
points, the drop outside the column, the power target and the hand-off checks among them.

Figures
-------

``runs/release_1v7_top_routed.png`` (in the README) is the routed 850 MHz top of the release
run, as the flow draws it. Each figure is from the release run.

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz, L: 1.6 / 1.7
     - 1 GHz, L: 1.6 / 1.7
     - rectangle: 1.6 / 1.7
   * - placed cells, slice / top
     - 21,994 / 28,432; 22,383 / 29,068
     - 22,436 / 28,864; 22,629 / 29,642
     - 21,994 / 27,506; 22,383 / 28,428
   * - setup at SS, slice / top (ps)
     - +175.7 / +86.6; +147.3 / +76.3
     - +80.1 / +42.0; +40.5 / +41.5
     - +175.7 / +105.3; +147.3 / +78.8
   * - hold at FF, slice / top (ps)
     - +9.2 / +9.8; +10.4 / +8.9
     - +11.6 / +1.3; +7.5 / +10.2
     - +9.2 / +5.5; +10.4 / +1.4
   * - flat timing, setup / hold (ps)
     - +86.6 / +9.2; +76.3 / +8.8
     - +41.5 / +1.4; +28.3 / +9.6
     - +99.9 / +5.5; +78.7 / +1.4
   * - ``scan_en`` insertion
     - 513.1 ps; 592.4 ps
     - 616.6 ps; 616.8 ps
     - 513.6 ps; 574.9 ps
   * - SRAM path slack, slice / top (ps)
     - 200.3 / 116.9; 161.6 / 100.9
     - 150.5 / 134.6; 154.9 / 128.5
     - 200.3 / 143.1; 161.6 / 155.5
   * - IR drop, slice / top
     - 0.409% / 0.667%; 0.415% / 0.663%
     - 0.395% / 0.791%; 0.470% / 0.790%
     - 0.409% / 0.613%; 0.415% / 0.609%
   * - power at TT, slice / top (mW)
     - 13.54 / 69.09; 13.46 / 68.74
     - 16.07 / 81.80; 16.04 / 81.96
     - 13.54 / 68.87; 13.46 / 68.59
   * - engine standard-cell power (mW)
     - 15.53; 15.18
     - 18.38; 18.54
     - 15.31; 15.02

The 1 GHz top's own cells drew 0.28 mW more than in the first layout, most of it in its
clock tree (1.92 against 1.72 mW), which leaves its power 0.04 mW under the goal. The
rectangle's hold at FF is +1.4 ps at sign-off and in flat timing. No ECO was made.

Not run: the ``scan_en`` launch at the rising edge, and the bench's runs on the netlists
beyond sign-off's own gate-level runs.
