Release 1.5
===========

Release 1.5 is commit 963114c. It keeps release 1.4's RTL, constraints, flows and layouts
and adds to the verification: directed tests of review rows E4 to E6 and of each crossing
under each reset in sign-off's ``release``, ``ahb`` and ``resets`` runs, a feedback queue
case in ``collisions``, the clock-domain crossing matrix with its monitor on the RTL and on
each top's assembled final netlist, checks bound into the design that kill every survivor
of sign-off's mutant draw, the slices' link ports in the port transcripts, and the
rectangle's views checked against release 1.4's record. The release is one run of ``make
signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 963114c with an empty build folder,
from 01:15 to 03:45 on the machine's clock (2 h 30 min, the slice sign-offs 44 min and the tops' 71 to 92 min, most of it the mutant check of the longer bench).

Verdicts
--------

::

    === grade 850
      SIGNOFF PASS tpf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS tpf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    OPEN held_write_transfer 2 s (pending)
    OPEN close_contention 1 s (pending)
    OPEN walk_budget_read 3 s (pending)
    GRADE 850: OPEN
    === grade 1ghz
      SIGNOFF PASS tpf_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS tpf_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS held_write_transfer 2 s
    OPEN close_contention 1 s (pending)
    OPEN walk_budget_read 2 s (pending)
    GRADE 1ghz: OPEN
    === grade rect
      SIGNOFF PASS tpf_top_rect: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    GRADE rect: PASS

Every other step passed: 23 of the 850 MHz lane's 26, 24 of the 1 GHz lane's 26 and all 15 of
the rectangle's.

Three own checks of each L grade end open under their rows in ``signoff/pending``. Each
is a case that shows the RTL against the specification, kept in a project run since this
release leaves the RTL as it is:

.. list-table::
   :header-rows: 1

   * - check
     - 850 MHz
     - 1 GHz
     - case
   * - ``held_write_transfer``
     - fails, 30 of 40 cases
     - passes at the seeds run
     - review row C3, ``make crossing-held-write``
   * - ``walk_budget_read``
     - fails
     - fails
     - review row V3, ``make directed-open``
   * - ``close_contention``
     - fails
     - fails
     - review row V4, ``make close-contention``

In this run ``close_contention`` failed for another reason than its fault: the bench patch
of ``tests/cases/close_ring_contention`` had been written before the directed tests were
merged into the bench, and no longer applied. It was regenerated at 8e90a8c, which also
makes ``make signoff`` accept a listed miss only when it fails on its fault's line (the
close unit's assertion, the walk's error line, the matrix's ``held_write_transfer`` tag),
and a600174 runs the three misses in CI with the same rule. The two L lanes' steps from
``close_contention`` on were then run again on this run's build at a600174 (``make signoff
GRADES="850 1ghz" RESUME_FROM=close_contention SIGNOFF_FLAGS=--release``), and there
``close_contention`` failed on the close unit's assertion in both grades:

::

    RESUMED at close_contention
    OPEN close_contention 6 s (pending)      failed on the listed miss, as expected (850 MHz and 1 GHz)
    OPEN walk_budget_read 3 s (pending)      failed on the listed miss, as expected
    PASS flat_timing, targets_slice, targets_top, feed_points, drop_outside_column,
         power_target, handoff, handoff_check
    GRADE 850: PARTIAL (resumed from close_contention)
    GRADE 1ghz: PARTIAL (resumed from close_contention)

No design file, bench file or design description differs between 963114c and a600174.

What the run checked
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - 850 MHz, L
     - 1 GHz, L
     - 850 MHz, rectangle
   * - sign-off's bench, twelve runs with the new cases
     - pass at both levels, gatesim on both netlists of each level
     - pass, as 850 MHz
     - pass
   * - coverage, lines / branches, slice and top
     - 100% / 99.7%, 100% / 99.8%
     - the same
     - top 100% / 99.8%
   * - mutants, all / control
     - slice 29 / 16, top 28 / 18
     - the same
     - top 28 / 18
   * - crossing matrix on the assembled final netlist
     - 520 cases, 30 on the listed miss
     - 543 cases
     - 520 cases, 30 on the listed miss
   * - crossing matrix on the RTL
     - 520 cases, 30 on the listed miss
     - 543 cases
     - (the L's RTL)
   * - directed bad cases, mutant kills
     - 3 of 3 rejected; 11 of 11 survivors killed
     - the same
     - (the L's RTL)
   * - port transcripts against release 1.2 and release 1.5's record
     - 12 runs equal, top and slice links, 4 bad cases rejected
     - the same
     - (the L's RTL)
   * - BIST on the assembled netlist, scan shift, four-state reset check
     - pass
     - pass
     - pass (no four-state check: the L's RTL)
   * - flat timing, setup / hold
     - +79.7 / +6.5 ps
     - +7.5 / +9.7 ps
     - +96.8 / +6.0 ps
   * - engine standard-cell power
     - 15.53 mW, 47.9% below release 1.2
     - 18.46 mW, 46.9% below
     - 15.27 mW, 48.7% below
   * - hand-off views
     - 19 of 19 equal release 1.3's
     - 19 of 19 equal release 1.3's
     - 19 of 19 equal release 1.4's; slice views the 850 MHz grade's

Every layout figure equals release 1.3's in both L grades and release 1.4's in the
rectangle, as the hand-off views do.
