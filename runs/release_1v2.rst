Release 1.2 run
===============

``make signoff SIGNOFF_FLAGS=--release`` ran once in a fresh clone of 80c8818 under the
workspace, with an empty ``build/``, both grades side by side (850 MHz at 8 flow threads,
1 GHz at 6, sign-off at 6 each). It took 68 minutes:

::

    === grade 850
    PASS signoff_slice 1199 s
    PASS signoff_top_eco 2421 s
    FAIL release_1v1_unchanged 0 s, log build/make_signoff/850_release_1v1_unchanged.log
    SKIP scan_shift_slice ... SKIP drop_outside_column
      SIGNOFF PASS tpf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS tpf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    GRADE 850: FAIL
    === grade 1ghz
    PASS signoff_slice 1407 s
    PASS signoff_top 2333 s
    PASS scan_shift_slice ... PASS drop_outside_column
      SIGNOFF PASS tpf_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS tpf_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    GRADE 1ghz: PASS

All four reports carry ``"release": true``, with lock and record compared and nothing
pending. The 1 GHz grade passed every step, and its rebuilt DEFs equal those of the
stage-by-stage build (slice 8ea10c60, top 36d51b56).

The 850 MHz grade passed both sign-offs with release 1.1's figures (setup +199.9 and
+112.4 ps, hold +8.6 and +9.6 ps), and every DEF, LEF, Liberty and effective SDC equalled
release 1.1's build, but its hash step failed on the slice's GDS:

::

    build/flow/tpf_slice/results/asap7/tpf_slice/base/6_final.gds: FAILED
    sha1sum: WARNING: 1 computed checksum did NOT match

The two streams have the same length and differ only in the dates of their BGNLIB and
BGNSTR records, which give the time each was written. With those zeroed both hash to
dc9d9295. Commit 176c1b6 compares the GDS that way (``scripts/gds_sha1.py``, ``make
release-1v1-check``, with a changed stream as the bad case) and changes no design file.
The own checks of the 850 MHz grade were skipped in this run.

The 850 MHz grade was then run again alone in the same clone, brought to 176c1b6 (``make
signoff GRADES=850 SIGNOFF_FLAGS=--release``), so that its hash step and own checks run on
its builds:

::

    PASS synth_slice 3 s
    PASS layout_slice 10 s
    PASS signoff_slice 1090 s
    PASS synth_top 3 s
    PASS layout_top 108 s
    PASS eco_src 0 s
    PASS eco_synth 0 s
    PASS eco_top 34 s
    PASS eco_netlist 3 s
    PASS eco_equiv 4 s
    PASS eco_equiv_case 23 s
    PASS signoff_top_eco 2456 s
    PASS release_1v1_unchanged 6 s
    PASS scan_shift_slice 3 s
    PASS scan_shift_top 3 s
    PASS bist_netlist 14 s
    PASS reset_xcheck 3 s
    PASS flat_timing 45 s
    PASS targets_slice 2 s
    PASS targets_top 3 s
    PASS feed_points 1 s
    PASS drop_outside_column 4 s

It passed: ``SIGNOFF PASS tpf_slice`` and ``SIGNOFF PASS tpf_top_eco`` again under the
release bars, release 1.1's builds unchanged (every SHA-1 equal, the GDS with its dates
zeroed, and the changed stream rejected), and every own check of the grade. Release 1.2
is commit 176c1b6: its 1 GHz grade from the first run (80c8818, whose later commit changes
only the hash step) and its 850 MHz grade from this one. It is two runs, not one, because
the first stopped the 850 MHz grade at the hash step.

Figures
-------

The README's target table gives each grade's figures from this run. The 1 GHz grade's own
checks on its sign-off netlists:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, 4 modes at SS and FF
     - pass; setup +28.5 ps (func SS), hold +8.9 ps (FF); ``clk_core`` reaches the
       registers from 308.1 to 418.5 ps at SS
   * - ``scan_en`` insertion at SS
     - 552.7 ps, 10 cells deep, to a scan flop in slice 0 (24,779 scan flops)
   * - scan shift
     - 60 chains shift (longest 420)
   * - BIST on the assembled netlist
     - 18 SRAMs pass in 20,502 cycles; planted faults read back
   * - four-state reset check, patched copy
     - pass
   * - targets
     - SLVT 0% at both levels (LVT 11.0% and 23.0%), SRAM path slack 89.7 ps (slice) and
       147.3 ps (top), channels 10.0 um
   * - feed points, drop outside the column
     - 430 points as the plan places them; standard cells VDD 0.508%, VSS 0.492%
