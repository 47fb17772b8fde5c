Release 1.3
===========

Release 1.3 is commit a72a943. It folds release 1.1's change into the RTL and the bench,
gates the clocks of the register groups that load in few cycles, and rebuilds both speed
grades from them. The release is one run of ``make signoff SIGNOFF_FLAGS=--release`` in a
fresh clone of a72a943, both grades side by side at their pinned thread counts (flow 8 and
6, sign-off 6 each), started with an empty build folder.

Verdicts
--------

::

      SIGNOFF PASS tpf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS tpf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    GRADE 850: PASS
    === grade 1ghz
      SIGNOFF PASS tpf_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS tpf_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    GRADE 1ghz: PASS

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz
     - 1 GHz
   * - setup at SS, slice / top
     - +135.5 / +79.7 ps
     - +79.9 / +27.5 ps
   * - hold at FF, slice / top
     - +10.6 / +9.3 ps
     - +10.1 / +9.7 ps
   * - flat timing, setup / hold
     - +79.7 / +6.5 ps
     - +7.5 / +9.7 ps
   * - ``scan_en`` insertion at SS
     - 496.7 ps, 10 cells
     - 621.0 ps, 15 cells
   * - power over the workload window, slice / top
     - 13.63 / 69.08 mW
     - 16.09 / 81.88 mW
   * - engine standard cells against release 1.2
     - 15.53 mW, 47.9% lower than 29.80
     - 18.46 mW, 46.9% lower than 34.78
   * - top LEF
     - release 1.1's SHA-1
     - release 1.1's SHA-1

Every figure equals the stage-by-stage build's (``runs/power_1v3.rst``), as the pinned
thread counts make the layouts repeat. The routed top is in ``runs/tpf_top_floorplan.png``.

What the run checked
--------------------

Each grade was synthesized, laid out and signed off level by level with the release bars,
then checked on its sign-off netlists: scan shift through all 60 chains, BIST on the
assembled netlist (20,502 cycles, planted faults read back), the four-state reset check at
the grade's periods, the port transcripts of all twelve bench runs against release 1.2's
RTL (0d1a8d7), flat timing of both levels in four modes at SS and FF, the targets, the feed
points, the drop outside the top column and the engine's standard-cell power against
release 1.2's windowed figure. Then the hand-off views were written and checked, the top
LEF against release 1.1's SHA-1. Every own check also rejected its bad case.

Not run here: the Murphi models (``make model``), and CI, which ran separately on a clean
clone of e02806d (the same sources but for records and documents) in 491 s with the
1 GHz top's sign-off running beside it.
