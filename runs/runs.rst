Runs
====

One row for each run that decided something. Slack is the worst at the stated stage, in ps,
setup at the slow corner and hold at the fast one. Records beside this file give the cause
and fix.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial synthesis, 4 to 12 streams
     - both
     - synthesis
     - +8 (estimate)
     - 0
     -
     -
     -
     -
     - ``trial_synthesis.rst``
   * - first slice placement, 8 streams
     - slice
     - detailed placement
     - +101.3
     - 0
     - -8.4 (before the tree)
     - 0 (trial route)
     -
     -
     - ``trial_synthesis.rst``
   * - first routed slice, 12 streams
     - slice
     - GDS, whole sign-off
     - +178.6
     - 0
     - +11.1
     - 0
     - 0
     - 3,570.2
     - ``slice_first_route.rst``
   * - first top placement, old slice views
     - top
     - detailed placement
     - -832
     -
     -
     -
     -
     -
     - ``top_first_route.rst``
   * - first routed top
     - top
     - routed, sign-off timing and layout checks
     - +121.1
     - 0
     - +7.1
     - 0
     - 0
     - 3,952.6
     - ``top_first_route.rst``
   * - slice rebuilt from the forced-close RTL
     - slice
     - GDS, whole sign-off (design check: ring SRAM not listed)
     -
     -
     -
     -
     -
     -
     - ``slice_signoff.rst``
   * - slice, second whole run
     - slice
     - GDS, whole sign-off (gatesim: fault paths in flattened netlists)
     - +199.9
     - 0
     - +8.6
     - 0
     - 0
     - 3,544.5
     - ``slice_signoff.rst``
   * - slice sign-off
     - slice
     - GDS, SIGNOFF PASS
     - +199.9
     - 0
     - +8.6
     - 0
     - 0
     - 3,544.5
     - ``slice_signoff.rst``
   * - top drop runs 1 to 4
     - top
     - routed, sign-off drop check
     -
     -
     -
     -
     -
     -
     - ``top_drop.rst``
   * - top sign-off
     - top
     - GDS, SIGNOFF PASS
     - +112.4
     - 0
     - +9.6
     - 0
     - 0
     - 4,001.6
     - ``top_signoff.rst``
   * - make signoff, fresh clone, 93fa33a
     - slice
     - GDS, SIGNOFF PASS
     - +199.9
     - 0
     - +8.6
     - 0
     - 0
     - 3,544.5
     - ``make_signoff.rst``
   * - make signoff, fresh clone, 93fa33a
     - top
     - GDS, SIGNOFF PASS, own checks pass
     - +112.4
     - 0
     - +9.6
     - 0
     - 0
     - 4,001.6
     - ``make_signoff.rst``
   * - release 1.0, make signoff --release, ede74b4
     - both
     - GDS, SIGNOFF PASS with release bars, own checks pass
     - +112.4
     - 0
     - +8.6
     - 0
     - 0
     - 
     - ``release.rst``
   * - release 1.1 ECO on 1.0's routed top, sign-off with ``--only`` in two parts
     - top
     - GDS, every check passed (goals' die area measured only by the layout part)
     - +112.4
     - 0
     - +9.6
     - 0 (ECO route)
     - 0
     - 4,001.6
     - ``eco_top.rst``
   * - release 1.1, make signoff --release, bb513fb
     - both
     - GDS, SIGNOFF PASS (tpf_slice, tpf_top_eco) with release bars and the frozen check, own checks pass
     - +112.4
     - 0
     - +8.6
     - 0
     - 0
     -
     - ``release_1v1.rst``
   * - 1 GHz slice run 1: period and its derived budgets only
     - slice
     - GDS, sign-off failed only the outline goal (die 10306 um2, at most 10291)
     - +94.8 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0
     - 3,534.3
     - ``grade_1ghz.rst``
   * - 1 GHz slice run 2: the 850 MHz core given
     - slice
     - GDS, SIGNOFF PASS tpf_slice_1ghz
     - +67.9 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 0
     - 0
     - 3,517.3
     - ``grade_1ghz.rst``
   * - 1 GHz top run 1: period and its derived figures only
     - top
     - GDS; ring read paths 55.8, under the 60 ps margin
     - +24.0 (flow)
     - 0
     - +7.5 (flow)
     - 0
     - 0
     -
     - ``grade_1ghz.rst``
   * - 1 GHz top run 2: ring banks one clock stage early
     - top
     - GDS, SIGNOFF PASS; flat timing ``obs_ready`` +0.8
     - +48.6 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 3,968.0
     - ``grade_1ghz.rst``
   * - 1 GHz top run 3: reset synchronizer one clock stage early
     - top
     - GDS; ring address path 43.9, under the 60 ps margin
     - +38.5 (flow)
     - 0
     - +9.9 (flow)
     - 0
     - 0
     -
     - ``grade_1ghz.rst``
   * - 1 GHz top run 4: 60 ps SRAM margin bound in the flow
     - top
     - GDS, SIGNOFF PASS; pins differ from release 1.1's
     - +7.7 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0
     - 3,924.3
     - ``grade_1ghz.rst``
   * - 1 GHz top run 5: release 1.1's pins
     - top
     - GDS, SIGNOFF PASS; LEF equal to 1.1's; own checks pass (flat +28.5 / +8.9)
     - +28.8 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 3,974.9
     - ``grade_1ghz.rst``
   * - release 1.2 measured over the workload window (power only, 176c1b6's build)
     - both
     - power check; engine cells 29.80 mW (850 MHz), 34.78 mW (1 GHz)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``power_1v2.rst``
   * - release 1.3, 850 MHz slice, clock gates (stage-by-stage)
     - slice
     - GDS, SIGNOFF PASS; cells 2.75 mW, was 5.68
     - +135.5 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 0
     - 0
     - 3,591.9
     - ``power_1v3.rst``
   * - release 1.3, 850 MHz top, clock gates (stage-by-stage)
     - top
     - GDS, SIGNOFF PASS; own checks pass (flat +79.7 / +6.5); engine cells 15.53 mW
     - +79.7 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 4,008.2
     - ``power_1v3.rst``
   * - release 1.3, 1 GHz slice, first run
     - slice
     - GDS, SIGNOFF PASS; index SRAM inputs 58.9 ps, under the 60 ps target
     - +54.2 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0
     - 0
     - 
     - ``power_1v3.rst``
   * - release 1.3, 1 GHz slice with the SRAM margin in its flow
     - slice
     - GDS, SIGNOFF PASS; SRAM paths 167.0 ps
     - +79.9 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 3,604.4
     - ``power_1v3.rst``
   * - release 1.3, 1 GHz top on that slice
     - top
     - GDS; sign-off failed only its power goal (81.88 mW over 81.7, raised to 82.0); own checks pass (flat +7.5 / +9.7)
     - +27.5 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0
     - 0
     - 4,202.4
     - ``power_1v3.rst``
   * - release 1.3, make signoff --release in a fresh clone of a72a943
     - both
     - all four levels SIGNOFF PASS; every own check of both grades passes
     - +27.5 (1 GHz top)
     - 0
     - +9.3 (850 MHz top)
     - 0
     - 0
     - 
     - ``release_1v3.rst``
   * - rectangular top, first layout (``make OUTLINE=rect route-top``) and sign-off
     - top (rectangle)
     - routed; sign-off passed every check but ``record``, which was then recorded
     - +96.9 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - 0
     - 3,842.1
     - ``rect_first.rst``
   * - release run at 94cc16b, make signoff --release in a fresh clone
     - all
     - all five levels SIGNOFF PASS; the rectangle's hand-off manifest check passed its bad case, so its lane failed
     - +27.5 (1 GHz top)
     - 0
     - +6.0 (rectangle)
     - 0
     - 0
     -
     - ``release_1v4.rst``
   * - release 1.4, make signoff --release in a fresh clone of 9b955f1
     - all
     - all five levels SIGNOFF PASS; every own check of both grades and the rectangle passes
     - +27.5 (1 GHz top)
     - 0
     - +6.0 (rectangle)
     - 0
     - 0
     -
     - ``release_1v4.rst``
   * - surviving slice mutant 110 against the RTL, at 4933069
     - slice
     - synthesis and equivalence, a difference at the index macros' pins
     -
     -
     -
     -
     -
     -
     - ``mutant_proofs.rst``
   * - release 1.5, make signoff --release in a fresh clone of 963114c
     - all
     - all five levels SIGNOFF PASS; every own check passes but the three listed misses, open
       under their pending rows (close_contention failed on a stale bench patch)
     - +27.5 (1 GHz top)
     - 0
     - +6.0 (rectangle)
     - 0
     - 0
     -
     - ``release_1v5.rst``
   * - release 1.5's build, both L lanes from close_contention at a600174
     - all
     - close_contention and walk_budget_read fail on their faults (pending); the rest pass
     -
     -
     -
     -
     -
     -
     - ``release_1v5.rst``
   * - release 1.6's build, make signoff SIGNOFF_FLAGS=--record in a fresh clone of db5c302
     - all
     - all five levels SIGNOFF PASS and every own check passes; the hand-off checks wanted
       release 1.6's view records, written from this build
     - +42.0 (1 GHz top)
     - 0
     - +1.3 (1 GHz top)
     - 0
     - 0
     -
     - ``release_1v6.rst``
   * - release 1.6, make signoff --release in a fresh clone of 04a4e29
     - all
     - all five levels SIGNOFF PASS; the L lanes stop at the mutant kills on a cut-off result
       line, and the rectangle's hand-off check on the missing 850 MHz hand-off
     - +42.0 (1 GHz top)
     - 0
     - +1.3 (1 GHz top)
     - 0
     - 0
     -
     - ``release_1v6.rst``
   * - release 1.6's build, the L lanes from mutant_kills and the rectangle's hand-off check at be4a672
     - all
     - every step passes; every hand-off view equals release 1.6's record
     -
     -
     -
     -
     -
     -
     - ``release_1v6.rst``
   * - release 1.7's first layout at e44f362, every level signed off in part
     - all
     - every check run passes; the slice's clock tree at 0.79 mW puts the tops over their
       power goals (69.55 and 82.16 mW from the parts)
     - +30.9 (1 GHz top)
     - 0
     - +6.4 (850 MHz top)
     - 0
     - 0
     - 3,619.1 (850 MHz slice)
     - ``release_1v7.rst``
   * - release 1.7's slice clock tree, three settings from the first layout's placement
     - tpf_slice
     - power alone; BUFx6f leaves with clusters of 30 sinks within 60 um give 13.46 mW
       against 13.64 mW
     - +139.4 (flow)
     -
     - +10.5 (flow)
     - 0
     -
     - 3,585.2
     - ``release_1v7.rst``
   * - release 1.7's build at e5e97b6, every level signed off in part with --record
     - all
     - every check run passes; flat timing, targets and hand-off pass; release 1.7's view
       records written from this build
     - +40.5 (1 GHz slice)
     - 0
     - +1.4 (rectangle top)
     - 0
     - 0
     -
     - ``release_1v7.rst``
   * - release 1.7, make signoff --release in a fresh clone of b98b10c
     - all
     - all five levels SIGNOFF PASS; every own check passes but the listed miss
       close_ring_pile_mixed (pending), so both L lanes end open and the rectangle passes
     - +40.5 (1 GHz slice)
     - 0
     - +1.4 (rectangle top)
     - 0
     - 0
     -
     - ``release_1v7.rst``
   * - release 1.8's first layout at adb15a7, the slices and tops signed off for power alone
     - all
     - 850 MHz slice 13.51 mW, 1 GHz slice 15.98 mW; from the parts the tops come to 68.95
       and 81.37 mW, within their goals
     - +148.7 (850 MHz slice, flow)
     -
     - +9.7 (850 MHz slice, flow)
     - 0
     -
     - 3,618.6 (850 MHz slice)
     - ``release_1v8.rst``
   * - release 1.8's build at 84e282d, every level signed off in part with --record
     - all
     - every check run passes; flat timing, targets and hand-off pass; release 1.8's view
       records written from this build
     - +47.7 (850 MHz top)
     - 0
     - +6.2 (1 GHz slice)
     - 0
     - 0
     -
     - ``release_1v8.rst``
   * - release 1.8, make signoff --release in a fresh clone of 0f8ebaa
     - all
     - all five levels SIGNOFF PASS and both L lanes pass; the rectangle's hand-off check
       stops on a full disk (errno 28 writing its bad case's GDS), so the run is not the
       release run
     - +47.7 (850 MHz top)
     - 0
     - +6.2 (1 GHz slice)
     - 0
     - 0
     -
     - ``release_1v8.rst``
   * - release 1.8, make signoff --release in a fresh clone of 0f8ebaa, made again
     - all
     - all five levels SIGNOFF PASS and every own check passes; every hand-off view equals
       release 1.8's record
     - +47.7 (850 MHz top)
     - 0
     - +6.2 (1 GHz slice)
     - 0
     - 0
     -
     - ``release_1v8.rst``
