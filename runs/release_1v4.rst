Release 1.4
===========

Release 1.4 is commit 9b955f1. It adds the rectangular derivative ``tpf_top_rect`` at
850 MHz, built from the same RTL and bench as release 1.3 and from the 850 MHz grade's
slice of the same run, and keeps both L grades as release 1.3 has them. The release is one
run of ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 9b955f1, with an empty
build folder: the 850 MHz grade, the 1 GHz grade and the rectangle side by side, the layouts
at their pinned thread counts (8, 6 and 4) and sign-off at 5, 5 and 4, each step started
only when its threads fit beside the running steps' on the machine's 15 cores.

The run before it, at 94cc16b (sign-off at 6, 6 and 4), signed off all five levels and
passed every own check of both L grades and every own check of the rectangle but one:
the hand-off manifest's bad case, a sign-off report whose GDS digest differs, named only
the L's GDS paths, so for the rectangle the check read its GDS as not read by sign-off and
passed the bad input. The bad case was given the rectangle's GDS as well (0b9a553), the
rectangle's hand-off checks then all passed with their bad cases on that build, and the
release was run again whole. It took 1 h 46 min, from 20:47 to 22:33 on the machine's
clock.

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

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz, L
     - 1 GHz, L
     - 850 MHz, rectangle
   * - setup at SS, slice / top
     - +135.5 / +79.7 ps
     - +79.9 / +27.5 ps
     - +135.5 / +96.9 ps
   * - hold at FF, slice / top
     - +10.6 / +9.3 ps
     - +10.1 / +9.7 ps
     - +10.6 / +6.0 ps
   * - flat timing, setup / hold
     - +79.7 / +6.5 ps
     - +7.5 / +9.7 ps
     - +96.8 / +6.0 ps (func and bist +8.1 ps)
   * - ``scan_en`` insertion at SS
     - 496.7 ps, 10 cells
     - 621.0 ps, 15 cells
     - 516.8 ps, 11 cells
   * - SRAM path setup slack at the top
     - 84.4 ps
     - 97.3 ps
     - 140.1 ps
   * - drop, top share (worst rail)
     - 0.671%
     - 0.792%
     - 0.616% (VSS), 14 VDD and 14 VSS bumps
   * - power over the workload window, slice / top
     - 13.63 / 69.08 mW
     - 16.09 / 81.88 mW
     - 13.63 / 68.83 mW
   * - engine standard cells against release 1.2
     - 15.53 mW, 47.9% lower than 29.80
     - 18.46 mW, 46.9% lower than 34.78
     - 15.27 mW, 48.7% lower than 29.80
   * - placed cells, top / engine
     - 28,033 / 116,389
     - 29,466 / 119,470
     - 25,966 / 114,322
   * - die
     - L in a 462.118 x 228.560 um box
     - the same
     - 347.412 x 228.560 um, 79,404 um2
   * - SLVT / LVT share at the top
     - 0% / 16.4%
     - 0% / 25.9%
     - 0% / 13.5%
   * - widest channel
     - 10.0 um
     - 10.0 um
     - 9.96 um
   * - scan chains
     - 60 shift, longest 420
     - 60 shift, longest 420
     - 60 shift, longest 420
   * - hand-off views
     - 19 of 19 equal release 1.3's; top LEF release 1.1's SHA-1
     - 19 of 19 equal release 1.3's; top LEF release 1.1's SHA-1
     - 8 slice views equal the 850 MHz grade's; views recorded

The rectangle's figures equal those of its first layout (``runs/rect_first.rst``) and of
the run at 94cc16b, and both L grades' equal release 1.3's, as the pinned layout thread
counts make the layouts repeat. The routed rectangle is in ``runs/tpf_top_rect_routed.png``,
drawn from this run's build.

Views of the rectangle
----------------------

``runs/release_1v4_views_rect.sha1`` holds the SHA-1 of each hand-off view of the
rectangle from this run (``scripts/view_sha1.py --record``, the GDS with its write dates
zeroed and the SPEF without its date line), the top LEF among them, as the reference for
later releases. The run at 94cc16b gave the same 19 SHA-1. No check reads the record yet.

What the run checked
--------------------

Each L grade was synthesized, laid out and signed off level by level with the release
bars, then checked on its sign-off netlists: scan shift through all 60 chains, BIST on the
assembled netlist (20,502 cycles, planted faults read back), the four-state reset check,
the port transcripts of all twelve bench runs against release 1.2's RTL, flat timing of
both levels in four modes at SS and FF, the targets, the feed points, the drop outside the
top column and the engine's standard-cell power against release 1.2's. Then the hand-off
views were written and checked, the top LEF against release 1.1's SHA-1 and every view
against release 1.3's.

The rectangle's top was laid out once the 850 MHz slice's views were written and signed
off with the release bars once that slice's sign-off had passed. It was then given the
checks that read its layout: scan shift, BIST on the assembled netlist, flat timing of both
levels in four modes at SS and FF, the targets of the top, its feed points and bump count,
the drop, the power, and its hand-off views and their checks, with its slice views compared
with the 850 MHz grade's. The checks on the RTL alone (bench, coverage and mutants outside
sign-off, the four-state reset check, the port transcripts) ran in the L lanes and were not
repeated. Every own check also rejected its bad case.

Not run here: the Murphi models (``make model``), and CI, which ran separately on a clean
clone of 92614be (the release's sources with this record and the README) in 695 s with an
empty ``HOME`` and nothing beside it.
