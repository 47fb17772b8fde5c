Release 1.0
===========

Release 1.0 is commit ede74b4. In a fresh clone of it, with an empty ``build/``,
``make signoff SIGNOFF_FLAGS=--release`` rebuilt both levels, ran sign-off's release bars on
each, and ran every own check. It passed in 87 minutes on 8 threads:

::

    SIGNOFF PASS tpf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tpf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff passed: SIGNOFF PASS tpf_slice, SIGNOFF PASS tpf_top, own checks pass

Both reports carry ``"release": true``. The lock check compared the locked limits and
passed at both levels, and the record check passed (19 and 20 figures). Nothing was
pending. The figures equal those of ``make_signoff.rst``, since the layouts are the same
stage for stage.

Targets
-------

Every figure is from ``make signoff`` at 93fa33a (``make_signoff.rst``), whose layouts equal
the release run's stage for stage. SRAM timing, power and drop rest on the macros'
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
     - commit
   * - setup at SS, slice, 1.176 ns
     - >= 0
     - +199.9 ps
     - make signoff, slice sign-off
     - 93fa33a
   * - hold at FF, slice
     - >= 0
     - +8.6 ps
     - make signoff, slice sign-off
     - 93fa33a
   * - setup at SS, top (slices by their views)
     - >= 0
     - +112.4 ps
     - make signoff, top sign-off
     - 93fa33a
   * - hold at FF, top (slices by their views)
     - >= 0
     - +9.6 ps
     - make signoff, top sign-off
     - 93fa33a
   * - flat timing across both levels, 4 modes, SS and FF
     - >= 0
     - setup +111.8 ps (func SS), hold +8.6 ps (FF, inside a slice)
     - make signoff, ``make flat-timing`` on the sign-off netlists and SPEF
     - 93fa33a
   * - ``scan_en`` from its port, shift and capture, flat
     - >= 0
     - setup +663.6 ps, hold +4,760.9 ps at SS; +1,860.1 ps, +4,863.6 ps at FF
     - make signoff, ``make flat-timing``
     - 93fa33a
   * - clock arrival over both levels, clk_core
     -
     - 300.7 to 394.3 ps at SS, 164.7 to 234.7 ps at FF
     - make signoff, ``make flat-timing``
     - 93fa33a
   * - observations accepted per 1,000 cycles
     - >= 1000
     - 1000
     - make signoff, sign-off bench, ``+test=workload``
     - 93fa33a
   * - first prefetch after a trigger
     - <= 14 cycles
     - 14 (own page 9)
     - make signoff, sign-off bench, ``+test=latency``
     - 93fa33a
   * - BIST cycles, all 18 SRAMs
     - <= 25,000
     - 20,502
     - make signoff, sign-off bench, ``+test=bist``
     - 93fa33a
   * - BIST on the final netlist
     - every SRAM passes
     - 18 of 18 pass; 10 stuck bits and 9 coupling faults read back
     - make signoff, ``make bist-netlist`` on the assembled sign-off netlists
     - 93fa33a
   * - IR drop, slice share
     - <= 0.6%
     - VDD 0.379%, VSS 0.319%
     - make signoff, slice sign-off
     - 93fa33a
   * - IR drop, top share
     - <= 1.4%
     - VDD 0.758%, VSS 0.797% (50 um bump array)
     - make signoff, top sign-off
     - 93fa33a
   * - worst drop outside the top column, standard cells
     - within the top share
     - VDD 0.430%, VSS 0.417%
     - make signoff, ``make drop-report-top``
     - 93fa33a
   * - power at TT, workload
     -
     - slice 16.2 mW, top 81.2 mW with the four slices
     - make signoff, sign-off power
     - 93fa33a
   * - starting utilization of the slice
     - 54%
     - 54.01%
     - make signoff, ``make targets-slice``
     - 93fa33a
   * - SLVT share per level
     - <= 25%
     - 0% (slice, 0 of 21,878), 0% (top, 0 of 27,956)
     - make signoff, ``make targets-slice``, ``make targets-top``
     - 93fa33a
   * - SRAM path setup slack
     - >= 60 ps
     - slice 214.7 ps, top 155.3 ps
     - make signoff, targets on the routed databases with sign-off's SS SPEF
     - 93fa33a
   * - channels between partitions
     - <= 12 um
     - 10.0 um
     - make signoff, ``make targets-top``
     - 93fa33a
   * - scan chains
     - 12 a level, <= 500 flops
     - slice 12 x 420, top 11 x 400 on clk_core and 1 x 220 on hclk; 60 chains shift
     - make signoff, ``make scan-shift-slice``, ``make scan-shift-top`` on the sign-off netlists
     - 93fa33a
   * - no control output unknown after reset
     - four-state simulation
     - pass
     - make signoff, ``make xcheck``
     - 93fa33a
   * - coverage, lines and branches
     - >= 90%
     - slice 100% / 100%, top 100% / 100% (2 points excluded)
     - make signoff, sign-off coverage
     - 93fa33a
   * - mutants
     - 26 of 30, 14 of 20
     - slice 29 of 30, 17 of 20, top 28 of 30, 20 of 20
     - make signoff, sign-off mutants
     - 93fa33a
   * - placed cells, whole engine
     - about 111,000
     - 115,468 (4 x 21,878 + 27,956)
     - make signoff, slice and top layouts
     - 93fa33a
   * - sign-off
     - SIGNOFF PASS at both levels
     - SIGNOFF PASS, tpf_slice and tpf_top, from a clean checkout
     - make signoff
     - 93fa33a

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` ran on the clean-checkout build of the same
commit (the ``make signoff`` clone of 93fa33a, brought to ede74b4, whose later commits
change no design file). Views were written in 21 s and checked in 2 minutes:

- LEF: 462.118 x 228.560 um, equal to the DEF's bounding box; no obstruction in the
  notch; 354 pins equal to the DEF in name, direction, layer and shape (west 44, south
  212, notch east-facing 50, notch north-facing 46); VDD and VSS with 85 M9 straps each.
- GDS in KLayout: one top cell, four ``tpf_slice`` instances, nothing drawn in the notch.
  The 18 SRAMs are empty cells by name, since the kit has no layout for them.
- Liberty: ``tpf_top`` has 352 pins at each corner, ``tpf_slice`` 428.
- SDC: each mode's self-contained SDC gives the same slack as the project's constraints
  on the routed top (func setup +111.8 ps, shift setup +645.4 ps, hold +29.6 ps).
- Arcs of the top's Liberty against flat timing, worst difference 0.7 ps (SS), 0.5 ps (TT),
  0.5 ps (FF):

.. list-table::
   :header-rows: 1

   * - port
     - check
     - Liberty, SS
     - flat, SS
   * - ``obs_valid``
     - setup / hold
     - -16.1 / 145.9 ps
     - -16.1 / 145.9 ps
   * - ``pf_valid``
     - clock to output, late / early
     - 605.8 / 514.0 ps
     - 605.1 / 514.3 ps
   * - ``fb_valid``
     - setup / hold
     - -38.4 / 165.9 ps
     - -38.4 / 165.9 ps
   * - ``hsel``
     - setup / hold
     - 157.9 / -12.4 ps
     - 157.9 / -12.4 ps
   * - ``hrdata[0]``
     - clock to output, late / early
     - 241.5 / 197.2 ps
     - 241.1 / 197.2 ps

Each hand-off check rejected its bad case.

Open
----

- The drop share holds only with the 50 um bump array stated in the integration notes.
- Hold at FF is thin (+8.6 ps in the slice, +9.6 ps at the top, on scan paths).
- SRAM figures rest on typical-only views; DRC runs on sampled windows.
- ``scan_en``'s fan-out is a buffer chain of about 2.2 ns at SS, met only with the
  falling-edge launch.
- The macro's Liberty leaves out exceptions given with ``-through`` or ``-to``.
