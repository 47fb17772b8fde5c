Sign-off from a clean checkout
==============================

``make signoff`` was run once in a fresh clone of commit 93fa33a with an empty ``build/``,
on 8 threads for the flow and for sign-off and 4 for the own checks:

::

    git clone <repository> main && cd main && make signoff

It synthesized the slice, laid it out to GDS and wrote its views, signed it off whole, did
the same for the top, and then ran the own checks on the sign-off netlists and
parasitics. It passed in 80.6 minutes:

::

    === summary
    PASS synth_slice (4 s)
    PASS layout_slice (162 s)
    PASS signoff_slice (1537 s)
    PASS synth_top (5 s)
    PASS layout_top (169 s)
    PASS signoff_top (2845 s)
    PASS scan_shift_slice (5 s)
    PASS scan_shift_top (4 s)
    PASS bist_netlist (21 s)
    PASS reset_xcheck (3 s)
    PASS flat_timing (66 s)
    PASS targets_slice (3 s)
    PASS targets_top (4 s)
    PASS feed_points (2 s)
    PASS drop_outside_column (6 s)
    make signoff passed: SIGNOFF PASS tpf_slice, SIGNOFF PASS tpf_top, own checks pass

The sign-off verdicts were:

::

    SIGNOFF PASS tpf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tpf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clone stood outside the project's workspace, where sign-off finds no locked limits to
compare, so its lock check was not applicable there. ``signoff lock`` passes in the
project (and in CI). The record check compared the main figures with ``signoff.csv`` and
passed at both levels (19 and 20 figures).

Before the run
--------------

Three changes since the last whole runs moved figures or checks:

- ``scan_en`` is timed in shift and capture (review row H1). The slice was rebuilt from
  scratch first, and its databases, and then the top's, equalled the signed-off ones stage
  for stage (the flow logs' database digests). Sign-off's timing checks, run with
  ``--only`` and ``--record`` on that rebuild, renewed the figures that moved: timed
  endpoints (slice 42,274 to 52,450, top 41,560 to 50,872) and exceptions (slice 7 to 4,
  top 15 to 12). Setup and hold slack did not move.
- Coupling faults were planted in the BIST fault run (row H2).
- The locked limits gained the frozen outline as die-area goals, which both levels meet.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - earlier whole runs (187f486, a7b37c9)
     - this run (93fa33a)
   * - slice setup SS / hold FF
     - +199.9 / +8.6 ps
     - +199.9 / +8.6 ps
   * - top setup SS / hold FF
     - +112.4 / +9.6 ps
     - +112.4 / +9.6 ps
   * - slice shift and capture setup SS (``scan_en`` now timed)
     - not recorded
     - +551.2 ps
   * - top shift and capture setup SS (``scan_en`` now timed)
     - +741.8 ps (capture)
     - +645.6 ps
   * - drop, slice VDD / VSS
     - 0.379 / 0.319%
     - 0.379 / 0.319%
   * - drop, top VDD / VSS
     - 0.758 / 0.797%
     - 0.758 / 0.797%
   * - power at TT, slice / top
     - 16.2 / 81.2 mW
     - 16.2 / 81.2 mW
   * - coverage, lines and branches
     - 100 / 100% at both levels
     - 100 / 100% at both levels
   * - mutants, slice all / control
     - 29 of 30 / 16 of 20
     - 29 of 30 / 17 of 20
   * - mutants, top all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - placed cells, slice / top
     - 21,878 / 27,956
     - 21,878 / 27,956
   * - DRC beyond stock, LVS
     - 0, pass
     - 0, pass
   * - flat timing setup / hold (func SS, FF)
     - +111.8 / +8.6 ps
     - +111.8 / +8.6 ps
   * - flat ``scan_en`` setup / hold, SS
     - not timed
     - +663.6 / +4,760.9 ps
   * - flat ``scan_en`` setup / hold, FF
     - not timed
     - +1,860.1 / +4,863.6 ps
   * - clock arrival, clk_core, SS / FF
     - 300.7-394.3 / 164.7-234.7 ps
     - 300.7-394.3 / 164.7-234.7 ps
   * - SRAM path slack, slice / top
     - 211.1 / 148.7 ps
     - 214.7 / 155.3 ps
   * - scan shift
     - 60 chains
     - 60 chains (slice 12 x 420)
   * - BIST on the assembled netlist
     - not run
     - 18 SRAMs pass in 20,502 cycles, 10 stuck bits and 9 coupling faults read back
   * - drop outside the top column, cells
     - 0.430 / 0.417%
     - 0.430 / 0.417%

The SRAM path slack is now read from the routed databases with sign-off's SS parasitics,
where the earlier figures came from the same databases with the flow's own extraction.

Not checked
-----------

- DRC runs on sign-off's sampled windows of the top, and the SRAMs' timing and power rest
  on typical-only views, so those figures are estimates.
- Hold at FF is thin at both levels (+8.6 ps in the slice, +9.6 ps at the top, on scan
  paths), as before.
