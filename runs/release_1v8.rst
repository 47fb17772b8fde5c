Release 1.8
===========

Release 1.8 is commit 0f8ebaa. It mends the forced closes that the ring skipped when a
slice's due pages fell on alternating banks (review row V8), and lays out and signs off all
five levels again under the same limits. The slice's ports do not change. The release run
is one ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 0f8ebaa with an empty
build folder, from 03:04 to 04:57 on the machine's clock (1 h 53 min, the slice
sign-offs 33 to 39 min and the tops' 54 to 70 min).

The mend
--------

A slice decides its forced closes one at a time, each once the sequencer has written the
one before, and at each ring bank evictions' closes go before forced closes. With twelve due
pages of one slice on alternating banks and the other slices evicting pages of the waiting
close's parity, each close waited about 28 cycles at the sequencer. Release 1.7 closed pages
by force 3,840 behind the count, which left 256 positions for the whole pile, so
``pile_mixed``'s last two closes reached the sequencer 4,123 and 4,136 behind and were
skipped.

Every cycle in which a forced close waits is an eviction of a page of its bank's parity or
one of three other slices' forced closes. The pages that can be evicted are the 48 that the
page tables hold and every other new page, so one wait is at most 103 cycles, and a page
waits behind at most twelve other forced closes of its slice. The interface specification
(Forced close timing) derives from this that a close is written at most 1,523 cycles after
its page falls due. Pages are now closed by force 2,048 behind the count, so every close is
written at most 3,571 behind and none is skipped. This costs no storage and no change of the
slice links. Forced closes waiting side by side at the sequencer, or a slice told which bank
is free, would have added registers or ports to a top whose 1 GHz grade was 0.04 mW under its
power goal. A page kept open by its touches is now closed and opened again every 2,048 opens
instead of every 3,840.

Only the distance in ``tpf_page_table`` changed. The bench's model follows it, which moves
the stimulus of ``ring_wrap`` and ``collisions``. Those two runs' port transcripts are now
compared with release 1.8's records alone, and every other run equals release 1.6's
record.

Tests
-----

``make close-ring`` now judges every close by its ring write: at most 3,571 behind the
count, never 4,096 or more, and every forced close decided at least 2,048 behind. On
release 1.8's RTL at both grades:

.. list-table::
   :header-rows: 1

   * - run
     - worst close at the ring write, behind the count
     - worst wait at the sequencer (cycles)
   * - ``pile_mixed``: twelve due pages on alternating banks
     - 2,395
     - 25
   * - ``pile_walk``: ``pile_mixed``, then a walk a lap later over the slot of the pile's
       last close while the page there is open
     - 2,395; the walk skips the slot and sends the next page at depth 1
     - 25
   * - ``pile_bank``, ``pile_runs``: twelve due pages on one bank
     - 2,164, 2,177
     - 35
   * - ``hot_sixth``, ``hot_second`` (review row M1)
     - 2,056, 2,050
     - 0

With release 1.7's distance of 3,840 (bad case ``close_ring_force_3840``), ``pile_mixed``
skips two closes at 4,123 and 4,136 behind, and the walk of ``pile_walk`` sends page 0, the
initialization word that a skipped close left in the slot::

    FAIL close ring: cycle 10570: the walk from page 0008c6350 at position 12055 sent page
    000000000 at depth 1 from the slot of position 12056, which is not current: it holds the
    word written at initialization

Release 1.7's RTL as committed fails both workloads at both grades in the same way (details
in the verification notes, Close ring). No workload builds the derived worst case: the
longest wait measured is 35 cycles of the 103 allowed, and the worst close is written 2,395
behind of the 3,571 allowed.

The build before the release
----------------------------

All five levels were built at 84e282d at the release run's thread counts and signed off in
part with ``--record`` (bench, size, placement, routing, timing, and the slices' power),
which wrote ``runs/signoff.csv``. A partial top run leaves the slices out of its power, so
the tops' power stays the earlier figure in that file. From the parts (the tops' own cells
and ring banks from partial power runs, and four slices) the tops came to 68.95 mW
(850 MHz) and 81.37 mW (1 GHz). Flat timing, the targets and the hand-off ran on that
build, and ``make views-sha1-record`` wrote ``runs/release_1v8_views_*.sha1`` from it.

A first ``make signoff SIGNOFF_FLAGS=--release`` of 0f8ebaa (01:06 to 02:58) gave SIGNOFF
PASS at all five levels and passed every step of both L lanes. The rectangle's hand-off
check then stopped while writing its bad case's GDS, on a full disk (errno 28), since the
machine's cache still held the builds of earlier releases. Those builds were removed and the
release run was made again from a fresh clone.

Verdicts
--------

::

    === grade 850
      SIGNOFF PASS tpf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS tpf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    GRADE 850: PASS
    === grade 1ghz
      SIGNOFF PASS tpf_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS tpf_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    GRADE 1ghz: PASS
    === grade rect
      SIGNOFF PASS tpf_top_rect: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    GRADE rect: PASS

Every step passed: 30 of each L lane's and 16 of the rectangle's, the port transcripts
against release 1.8's records, the mutant kills, the close ring workloads with their five
bad cases, flat timing, the targets, the feed points, the drop outside the column, the
power target and the hand-off checks among them. Every sign-off figure, the flat timing,
the targets and the routed top's picture equal the first run's.

Figures
-------

``runs/release_1v8_top_routed.png`` (in the README) is the routed 850 MHz top of the release
run, as the flow draws it. Each figure is from the release run.

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz, L: 1.7 / 1.8
     - 1 GHz, L: 1.7 / 1.8
     - rectangle: 1.7 / 1.8
   * - placed cells, slice / top
     - 22,383 / 29,068; 22,735 / 28,757
     - 22,629 / 29,642; 22,862 / 28,296
     - 22,383 / 28,428; 22,735 / 27,624
   * - setup at SS, slice / top (ps)
     - +147.3 / +76.3; +160.9 / +47.7
     - +40.5 / +41.5; +60.3 / +48.9
     - +147.3 / +78.8; +160.9 / +82.6
   * - hold at FF, slice / top (ps)
     - +10.4 / +8.9; +9.6 / +6.4
     - +7.5 / +10.2; +6.2 / +10.4
     - +10.4 / +1.4; +9.6 / +10.2
   * - flat timing, setup / hold (ps)
     - +76.3 / +8.8; +22.8 / +6.3
     - +28.3 / +9.6; +42.3 / +9.7
     - +78.7 / +1.4; +82.4 / +9.6
   * - ``scan_en`` insertion
     - 592.4 ps; 487.4 ps
     - 616.8 ps; 583.4 ps
     - 574.9 ps; 526.0 ps
   * - SRAM path slack, slice / top (ps)
     - 161.6 / 100.9; 162.8 / 82.0
     - 154.9 / 128.5; 139.8 / 111.6
     - 161.6 / 155.5; 162.8 / 123.6
   * - IR drop, slice / top
     - 0.415% / 0.663%; 0.460% / 0.665%
     - 0.470% / 0.790%; 0.380% / 0.787%
     - 0.415% / 0.609%; 0.460% / 0.611%
   * - power at TT, slice / top (mW)
     - 13.46 / 68.74; 13.51 / 68.95
     - 16.04 / 81.96; 15.98 / 81.37
     - 13.46 / 68.59; 13.51 / 68.78
   * - engine standard-cell power (mW)
     - 15.18; 15.39
     - 18.54; 17.95
     - 15.02; 15.22

The flat timing of the 850 MHz grade now ends at the ``fb_ready`` output, +22.8 ps at SS,
against +47.7 ps in the top's own sign-off. The rectangle's hold at FF rose from +1.4 to
+10.2 ps with the new layout, and the 1 GHz top is 0.63 mW under its power goal, the
850 MHz top 0.25 mW. No ECO was made.

Not run: the ``scan_en`` launch at the rising edge, the Murphi models (``make model``), and
the bench's runs on the netlists beyond sign-off's own gate-level runs.
