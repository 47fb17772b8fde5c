Release 1.1
===========

Release 1.1 is commit bb513fb. In a fresh clone of it under the workspace, with an empty
``build/``, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the slice and release 1.0's
top, ran the ECO on 1.0's routed top with its equivalence proof and bad case, ran
sign-off's release bars on the slice and on the ECO's top, and ran every own check on
their netlists and parasitics. It passed in 108 minutes on 8 threads, with a CI run and a
parasitic extraction beside it for part of the time:

::

    --- eco_top passed in 76 s
    --- eco_equiv passed in 11 s
    --- eco_equiv_case passed in 53 s
    SIGNOFF PASS tpf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tpf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    make signoff passed: SIGNOFF PASS tpf_slice, SIGNOFF PASS tpf_top_eco, own checks pass

Both reports carry ``"release": true``; the lock and record checks passed at both levels
(19 figures each), and nothing was pending. The frozen check of ``tpf_top_eco`` compared
the ECO's layout with 1.0's routed DEF, rebuilt in the same clone: 0 changes to pins, pin
order, outline, placement and clock tree. Its goals read:

::

    cells_added 0 (at most 0)
    cells_removed 0 (at most 0)
    cells_resized 0 (at most 0)
    nets_rerouted 4 (at most 12)
    die_area_um2 1.0562e+05 (at most 1.0562e+05)

The rebuilt layouts equal those built stage by stage before the run: 1.0's routed top DEF
has the same SHA-1 as release 1.0's (5f2b0003), and the ECO's DEF the same as the one of
``eco_top.rst`` (321eb165).

Targets
-------

Every figure is from the release run above (``make signoff --release`` at bb513fb). SRAM
timing, power and drop rest on the macros' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - ECO cells added, removed, resized
     - 0, 0, 0 (goals 0)
     - 0, 0, 0
     - sign-off frozen and goals
   * - ECO nets rerouted
     - <= 12
     - 4
     - sign-off frozen and goals
   * - ECO netlist against the patched RTL
     - equivalent
     - equivalent; 1.0's netlist rejected as a difference
     - ``make eco-equiv``, ``make eco-equiv-case``
   * - setup at SS, slice / top
     - >= 0
     - +199.9 ps / +112.4 ps
     - sign-off of each level
   * - hold at FF, slice / top
     - >= 0
     - +8.6 ps / +9.6 ps
     - sign-off of each level
   * - flat timing, 4 modes, SS and FF
     - >= 0
     - setup +111.8 ps (func SS), hold +8.6 ps (FF, inside a slice)
     - ``make flat-timing`` on the sign-off netlists and SPEF
   * - ``scan_en`` from its port, flat
     - >= 0
     - setup +663.6 ps, hold +4,760.9 ps at SS
     - ``make flat-timing``
   * - observations accepted per 1,000 cycles
     - >= 1000
     - 1000
     - sign-off bench, ``+test=workload``
   * - first prefetch after a trigger
     - <= 14 cycles
     - 14
     - sign-off bench, ``+test=latency``
   * - BIST cycles, all 18 SRAMs
     - <= 25,000
     - 20,502
     - sign-off bench, ``+test=bist``
   * - BIST on the final netlist
     - every SRAM passes
     - 18 of 18; 10 stuck bits and 9 coupling faults read back
     - ``make bist-netlist``
   * - IR drop, slice / top share
     - <= 0.6% / <= 1.4%
     - 0.379%, 0.319% / 0.758%, 0.797% (VDD, VSS)
     - sign-off of each level
   * - worst drop outside the top column, standard cells
     - within the top share
     - VDD 0.430%, VSS 0.417%
     - ``make drop-report-top``
   * - power at TT, workload
     -
     - slice 16.2 mW, top 81.2 mW with the four slices
     - sign-off power
   * - SLVT share
     - <= 25%
     - 0% at both levels
     - ``make targets-slice``, ``make targets-top``
   * - SRAM path setup slack
     - >= 60 ps
     - slice 214.7 ps, top 155.3 ps
     - targets with sign-off's SS SPEF
   * - channels between partitions
     - <= 12 um
     - 10.0 um
     - ``make targets-top``
   * - scan chains
     - 60 shift
     - 60 shift (longest 420)
     - ``make scan-shift-top``
   * - no control output unknown after reset
     - four-state simulation
     - pass, 1,056 prefetches after the write of 0x7
     - ``make xcheck-eco``
   * - coverage, lines and branches
     - >= 90%
     - 100% / 100% at both levels
     - sign-off coverage
   * - mutants
     - 26 of 30, 14 of 20
     - slice 29 of 30, 17 of 20; top 28 of 30, 20 of 20
     - sign-off mutants
   * - sign-off
     - SIGNOFF PASS at every level
     - SIGNOFF PASS, tpf_slice and tpf_top_eco, release bars
     - make signoff --release

Own checks
----------

All on the ECO's sign-off netlist and parasitics, with the slice's.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func, bist, shift, capture at SS and FF
     - pass; setup +111.8 ps (func SS), hold +8.6 ps (FF, inside a slice); ``scan_en``
       setup +663.6 ps, hold +4,760.9 ps at SS
   * - scan shift
     - 60 chains shift (slice 12 x 420)
   * - BIST on the assembled netlist
     - 18 SRAMs pass in 20,502 cycles; 10 stuck bits and 9 coupling faults read back
   * - four-state reset check, patched copy
     - no control output unknown; 1,500 observations and 1,056 prefetches after the write
       of 0x7; both bad cases rejected
   * - targets
     - SLVT 0%, SRAM path slack 214.7 ps (slice) and 155.3 ps (top), channels 10.0 um,
       slice utilization 54.01%
   * - feed points, drop outside the column
     - 430 points as the plan places them; VDD 0.430%, VSS 0.417% at standard cells

Hand-off
--------

``make handoff`` and ``make handoff-check`` ran in the release clone, brought to 83ac5f5
for two fixes to the hand-off rules that change no design file (the Liberty comparison
stopped after its first corner, and the manifest's bad case named only the base
variant's GDS). Release 1.0's parasitics for its views came from ``signoff run
signoff/tpf_top.toml --only parasitics`` in the same clone. Every check passed, and every
bad case was rejected or listed:

- LEF, GDS, Liberty, SDC and manifest checks as in release 1.0: 354 pins, notch free, four
  merged ``tpf_slice`` instances, each mode's SDC timing as its source (func setup
  +111.8 ps, hold +29.6 ps), the top's arcs within 0.7 ps (SS), 0.5 ps (TT) and 0.5 ps (FF)
  of flat timing.
- 1.1's LEF equals 1.0's (3,044 lines).
- Liberty arcs that moved by more than 0.5 ps from 1.0's:

.. list-table::
   :header-rows: 1

   * - corner
     - arc
     - moved by
   * - SS
     - ``hwdata[0]`` hold, fall and rise
     - 2.81, 3.43 ps
   * - SS
     - ``hwdata[0]`` setup, fall
     - 0.64 ps
   * - SS
     - ``hrdata[3]`` clock to output, four tables
     - 0.53 to 0.56 ps
   * - SS
     - ``hrdata[2]`` clock to output, rise
     - index shape differs
   * - TT
     - ``hwdata[0]`` hold, fall and rise
     - 2.04, 2.31 ps
   * - FF
     - ``hwdata[0]`` hold, fall and rise
     - 1.56, 1.62 ps

``hwdata[0]``'s arcs move because the ECO took the OR2 off its path into ``ctrl_q[0]``.
The ``hrdata`` tables were not traced further; their nets were not rerouted, so the change
is taken to come from the extraction around the rerouted nets.

What was not run
----------------

- The release run did not run release 1.0's top sign-off; ``signoff run
  signoff/tpf_top.toml`` still signs it off by name, and the clone rebuilt its database.
- CI took 24 minutes on a clean clone while this run used the machine (1,442 s, every
  step passing). With its function lanes at six threads it passed in 869 s on an idle
  machine (clean clone of 8ec3475).
