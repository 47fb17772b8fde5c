Release 1.6
===========

Release 1.6 is commit be4a672. It mends five RTL defects at their cause (review rows V3
to V7), restores two checks that were weaker than the specification (W6, W7), and lays out
and signs off all five levels again under the same limits. The slice changes too: its
close link gains ``close_forced`` and ``close_forced_ready``. The release run is one
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 04a4e29 with an empty build
folder, from 14:13 to 16:14 on the machine's clock (2 h 1 min, the slice sign-offs 37 min and
the tops' 60 to 74 min). be4a672 mends one check script that stopped the L lanes' mutant
kills, and changes nothing else outside the documents; the steps that the stop left out
were run again on the release build at be4a672.

The build before the release
----------------------------

The layouts were first built stage by stage with ``make signoff SIGNOFF_FLAGS=--record`` in
a fresh clone of db5c302, whose RTL, constraints and flows the release keeps. That run
wrote ``runs/signoff.csv`` for all five levels, and ``make views-sha1-record`` wrote
``runs/release_1v6_views_*.sha1`` from its hand-off folders. Every level passed sign-off,
and every own check passed in both L lanes and the rectangle's; the hand-off checks failed
only for want of release 1.6's view records, which did not exist yet, and passed once
written.

Three earlier attempts of the same run stopped and changed the design or the flow:

- The slice's sign-off runs the top as its bench, and a bench may not set the design's
  parameters (sign-off's design check: ``bench/parameters: 4 overrides of the design's
  parameters: rtl/tpf_top.v:301 tpf_slice #``). Its power, gate-level and mutant runs
  then stopped on the slice netlist, which takes no parameter (``Parameter not found:
  'REPLAY_STREAMS'``). The top now sets the slices' parameter through a macro that the
  slice's bench leaves empty (``TPF_SLICE_ALONE`` in the slice's design descriptions).
- The top's synthesis wrote ``tpf_slice #(.REPLAY_STREAMS(32'sh0000000c)) u_slice0``,
  which the layout tools refuse (``STA-0171 ... syntax error``).
  ``scripts/box_parameters.py`` drops such overrides after checking each against the value
  the slice is built with.
- The bench's ``ring_wrap`` run stopped on the sequencer's assertion that a forced close
  only reaches an empty forced close register: a slice decided a second forced close while
  its first was still leaving on the link. The slice now decides one only with its close
  buffer empty. ``make close-ring`` found the same case in its stride workloads on that
  RTL (five forced closes of each idle slice lost).

The 1 GHz top's own flow report gives -2.8 ps of hold at FF on one scan chain hop::

    Startpoint: u_intake/obs_in_source[4]$_DFF_P_
    Endpoint: u_issue/gen_input[2].u_input_buffer/tail_data[37]$_DFF_P_
                                     -2.77   slack (VIOLATED)

Sign-off times the same path at +1.3 ps, its worst hold, and flat timing at +1.4 ps. No ECO
was made, and the figure stays open (README, Open).

Verdicts
--------

::

    === grade 850
      SIGNOFF PASS tpf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS tpf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAIL mutant_kills 37 s
    GRADE 850: FAIL
    === grade 1ghz
      SIGNOFF PASS tpf_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS tpf_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAIL mutant_kills 37 s
    GRADE 1ghz: FAIL
    === grade rect
      SIGNOFF PASS tpf_top_rect: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAIL handoff_check 77 s
    GRADE rect: FAIL

Every step before these passed: 14 of each L lane's (synthesis, layout and sign-off of both
levels, scan shift, BIST and the crossing matrix on the assembled netlist, the four-state
reset check, the port transcripts, the crossing matrix and the directed cases on the RTL)
and 15 of the rectangle's.

The mutant kills failed in slice mutant 98's case, which the project's gate check kills::

    FAIL gates in traffic: u_slice0.u_bist open in 4462 of 4462 cycles without reset or BIST

``scripts/mutant_run.sh`` printed only the first 40 of a run's result lines, and the walker
budget check, bound into twelve walkers for top mutant 9, put its summaries ahead of that
line, so the case was taken as failing for another reason. be4a672 prints failures
first. The rectangle's hand-off check failed only on the 850 MHz grade's hand-off folder,
which its slice check reads and the stopped lane had not written. On the release build at
be4a672::

    make signoff GRADES="850 1ghz" RESUME_FROM=mutant_kills SIGNOFF_FLAGS=--release
    PASS mutant_kills, pf_reset, walk_budget, replay_streams, close_ring,
         held_write_transfer, reset_data, reset_split, flat_timing, targets_slice,
         targets_top, feed_points, drop_outside_column, power_target, handoff, handoff_check
         (both L lanes)
    GRADE 850: PARTIAL (resumed from mutant_kills)
    GRADE 1ghz: PARTIAL (resumed from mutant_kills)

    make signoff GRADES=rect RESUME_FROM=handoff_check SIGNOFF_FLAGS=--release
    PASS handoff_check 89 s
    GRADE rect: PARTIAL (resumed from handoff_check)

The sign-off figures of all five levels equal those of the stage-by-stage build, and every
hand-off view equals release 1.6's record.

Figures
-------

``runs/release_1v6_top_routed.png`` (in the README) and ``runs/release_1v6_top_1ghz_routed.png``
are the routed 850 MHz and 1 GHz tops of the release run, as the flow draws them.

Each figure is from the release run. Release 1.5's figures are release 1.3's layouts (L)
and release 1.4's (rectangle).

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz, L: 1.5 / 1.6
     - 1 GHz, L: 1.5 / 1.6
     - rectangle: 1.5 / 1.6
   * - placed cells, slice / top
     - 22,089 / 28,033; 21,994 / 28,432
     - 22,501 / 29,466; 22,436 / 28,864
     - 22,089 / 25,966; 21,994 / 27,506
   * - setup at SS, slice / top (ps)
     - +135.5 / +79.7; +175.7 / +86.6
     - +79.9 / +27.5; +80.1 / +42.0
     - +135.5 / +96.9; +175.7 / +105.3
   * - hold at FF, slice / top (ps)
     - +10.6 / +9.3; +9.2 / +9.8
     - +10.1 / +9.7; +11.6 / +1.3
     - +10.6 / +6.0; +9.2 / +5.5
   * - flat timing, setup / hold (ps)
     - +79.7 / +6.5; +86.6 / +9.2
     - +7.5 / +9.7; +41.5 / +1.4
     - +96.8 / +6.0; +99.9 / +5.5
   * - ``scan_en`` insertion
     - 496.7 ps; 513.1 ps
     - 621.0 ps; 616.6 ps
     - 516.8 ps; 513.6 ps
   * - SRAM path slack, slice / top (ps)
     - 142.6 / 84.4; 200.3 / 116.9
     - 167.0 / 97.3; 150.5 / 134.6
     - 142.6 / 140.1; 200.3 / 143.1
   * - IR drop, slice / top
     - 0.308% / 0.671%; 0.409% / 0.667%
     - 0.436% / 0.792%; 0.395% / 0.791%
     - 0.308% / 0.616%; 0.409% / 0.613%
   * - power at TT, slice / top (mW)
     - 13.63 / 69.08; 13.54 / 69.09
     - 16.09 / 81.88; 16.07 / 81.80
     - 13.63 / 68.83; 13.54 / 68.87
   * - engine standard-cell power (mW)
     - 15.53; 15.53
     - 18.46; 18.38
     - 15.27; 15.31
   * - mutants, all / control, slice and top
     - 29 / 16, 28 / 18; 30 / 16, 27 / 18
     - the same
     - top 28 / 18; 27 / 18
   * - survivors of sign-off's draw
     - slice 8, 97, 98, 107, 110, top 5, 12, 90, 105; slice 97, 98, 107, 110, top 5, 9,
       13, 90, 106
     - the same
     - the same

The top's power goal (69.2 mW) holds at 69.09 mW. The RTL adds a forced close register for
each slice at the sequencer, a budget register in each of the twelve walkers and one
register in the AHB-Lite slave, and each entry of the slice's close buffer gains the forced
bit.

What the release checks
-----------------------

- ``make pf-reset``, ``make walk-budget``, ``make replay-streams``, ``make close-ring``,
  ``make crossing-held-write``, ``make reset-data`` and ``make reset-split`` pass on the
  release's RTL in both L lanes, each with its bad case rejected. On release 1.5's RTL
  (3e20c8d) the first four failed: ``pf_valid`` high between edges and a beat handed over
  at the second edge; walks of 3 to 14 pages where the sweep expects 15; four of slice 0's
  evictions lost in the stride workload; twelve records replayed with ``REPLAY_STREAMS``
  4. ``make reset-data`` names ``state_q``, ``hresp_q``, ``hrdata_q`` and
  ``phase_core_reset_q`` of release 1.5's ``tpf_ahb_regs``, and ``make reset-split`` ends
  a read OKAY with data 0 on it.
- Sign-off's crossings check passes on every top with the narrowed reset waiver (18 of 18
  items on each top). The same configuration on release 1.5's routed 850 MHz top (a build
  of 3e20c8d with this release's ``signoff/tpf_top.common.toml``) failed 15 of 18 items,
  only on the three new entries, which matched nothing::

      fail other/rst_core_n#3: rst_core_n, u_ahb/core_reset_q: matches no crossing that an earlier entry has not taken
      fail other/rst_core_n#4: rst_core_n, u_ahb/hrdata_q[1]: matches no crossing that an earlier entry has not taken
      fail other/rst_core_n#5: rst_core_n, u_ahb/access_req_q, ...: matches no crossing that an earlier entry has not taken

  Its search found no crossing from ``rst_core_n`` into the slave on that netlist, so the
  transfer registers of review row V6 were not reported. ``make reset-data`` is the check
  that shows them.
- The port transcripts equal release 1.2's where no mend changes the ports, and release
  1.6's record everywhere (``runs/release_1v6_transcripts_*.sha1``).
- The hand-off views equal release 1.6's records, and the L's top LEF equals release 1.1's.

Not run: the ``scan_en`` launch at the rising edge, and the bench's runs on the netlists
beyond sign-off's own gate-level runs.
