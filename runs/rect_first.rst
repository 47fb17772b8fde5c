First rectangular top
=====================

The first layout of the rectangular derivative (``make OUTLINE=rect route-top``, 4 threads)
placed the slices, the top column and the ring banks of the plan's section Rectangular
derivative, around the 850 MHz grade's slice views of release 1.3. Slices 0, 1 and 2 keep
their places in the L, and slice 3 stands above slice 2. The ring banks and the south and
west pins are where they are in the L, and the observation and prefetch pins line the north
edge over the column. No setting of the L's flow was changed.

Worst setup path of each class at placement, against the L's build of release 1.3
(``make path-classes-top``, ideal clocks, estimated wires, func at SS, in ps):

.. list-table::
   :header-rows: 1

   * - class
     - L
     - rectangle
   * - ring banks through their collars, from
     - 116.6
     - 188.4
   * - ring banks through their collars, to
     - 166.8
     - 177.9
   * - reservation count
     - 235.3
     - 177.7
   * - walkers
     - 107.1
     - 84.8
   * - ready outputs (``fb_ready``)
     - 65.6
     - 13.8
   * - links into the slices
     - 90.7
     - 89.2
   * - links from the slices
     - 87.7
     - 150.7
   * - input ports
     - 82.2
     - 71.7

The ready outputs are the one class that lost margin. The core reset synchronizer's second
stage gates both ``obs_ready``, now on the north edge, and ``fb_ready`` on the west edge, and
the placer puts it between them. Repair after the clock tree met both (flat timing below), so
the stage was not moved up the tree as in the 1 GHz grade.

.. list-table:: Stage by stage, from the flow's reports (ps)
   :header-rows: 1

   * - stage
     - setup, SS
     - hold, FF
     - overflow
     - design area
   * - placement
     - +11.4 (asynchronous group), classes above
     -
     -
     - 51,405 um2, 66%
   * - clock tree
     - +60.7
     - +10.0
     -
     -
   * - global route
     - +68.3
     - +11.7
     - 0 (tightest gcell 93%)
     - 51,995 um2, 67%
   * - final
     - +92.3
     - +6.2
     - 0 router violations
     -

The slices' clock pins were reached 157 to 165 ps after the root at SS, against 198 to
208 ps in the L, since no tap runs along the south margin to a slice beside slice 2.

Sign-off of the routed top (``signoff run signoff/tpf_top_rect.toml``) passed every check
but ``record``, which had no row for the new level yet: setup +96.9 ps at SS, hold +6.0 ps
at FF, 0 DRC violations, drop 0.616% (VSS) from 14 VDD and 14 VSS bumps, 68.83 mW over the
workload window (the L: 69.08 mW), 25,966 placed cells. The row was recorded by a second run
of the checks that give the recorded figures, with ``--record``.

The project's checks on its sign-off netlist:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make OUTLINE=rect flat-timing``
     - pass in all four modes: setup +96.8 ps (func and bist, SS), hold +8.1 ps (func and
       bist, FF) and +6.0 ps (shift and capture, FF); ``scan_en`` 516.8 ps, 11 cells deep
   * - ``make OUTLINE=rect scan-shift-top``
     - 60 chains shift, longest 420
   * - ``make OUTLINE=rect bist-netlist``
     - 18 SRAMs pass, 10 stuck bits and 9 coupling faults read back, BIST 20,502 cycles
   * - ``make OUTLINE=rect targets-top``
     - SRAM paths +140.1 ps, SLVT 0%, LVT 13.5%, channels 9.96 um
   * - ``make OUTLINE=rect drop-report-top``
     - worst VSS 0.616% at slice 0, VDD 0.546%
   * - ``make OUTLINE=rect link-lengths-top``
     - longest net on a slice pin 130.7 um, replay links at most 90.4 um

Hold at FF is the thinnest figure, as in the L (+9.3 ps at sign-off, +6.5 ps flat). Nothing
else was tried on this outline.
