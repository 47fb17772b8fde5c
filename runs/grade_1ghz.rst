1 GHz grade
===========

The 1 GHz grade is release 1.1's RTL and bench laid out again with ``clk_core`` at 1.000 ns
(``make GRADE=1ghz``). Release 1.1's own layouts, timed at 1.000 ns, would have given +23.9
ps in the slice, -63.6 ps at the top (the 32-bit feedback counter), 38.7 ps and -20.7 ps of
SRAM path slack and +1.5 ps on ``fb_ready``, so the grade was closed from its own synthesis
and placement. Each run below changed one thing, chosen from the worst paths by class of
the run before it (``make path-classes-slice`` and ``path-classes-top``, func mode, slow
corner). Slack at placement and global route is estimated from the placement; after
routing it is the flow's own extraction. The flow's mode bounds ``scan_en`` at 1.0 ns and
times the ports, so its figures differ from the func mode's. All runs used 6 threads.

Slice
-----

Run 1 took the 850 MHz grade's flow unchanged except for the period and the figures derived
from it (link budgets 560, 280 and 540 ps, scan ports 200 ps, ``scan_en`` bounded at
1.0 ns). It met timing at every stage, and sign-off failed only on the outline:

::

    FAIL  goals        0 of 1 items passed
            fail die_area_um2: 10306 (at most 10291)

The 54% rule took the grade's netlist, 7.7 um\ :sup:`2` larger than the 850 MHz one, to a
core 0.162 um wider. Run 2 gives the 850 MHz core (``SLICE_CORE_SIZE = 102.546 96.120``)
and changes nothing else. Its starting utilization is 54.09%.

.. list-table:: Slice run 2, worst setup slack by class (ps)
   :header-rows: 1

   * - class
     - placement
     - global route
     - routed
   * - index read, tag compare and way select
     - +148.0
     - +84.4
     - +117.6
   * - record read into the replay streams
     - +134.7
     - +86.7
     - +95.9
   * - into the index and record banks (``fine_valid`` to the index address)
     - +107.1
     - +48.7
     - +89.4
   * - page table (open-page compare into the age update)
     - +81.7
     - +50.3
     - +48.4
   * - output ports
     - +101.2
     - +102.1
     - +104.9

The page table's compare of the observed page against all 12 open pages is the slice's
worst class at every stage, and the SRAM paths keep their margin without any change to the
macro positions, pins or clock tree. Synthesis at 1.000 ns took 1,236 cells to LVT, and
repair more, for 11.0% LVT cells after routing (2.9% at 850 MHz) and no SLVT. ``scan_en``
became a tree of 7 levels, 661 ps from the port to the latest scan flop at placement.

Sign-off of run 2 (``signoff run signoff/tpf_slice_1ghz.toml --record``):

::

    figures: ... power_mw=19.126 period_ns=1 setup_slack_ns=0.067908 hold_slack_ns=0.01022 ...
    SIGNOFF PASS tpf_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The SRAM paths keep 89.7 ps with sign-off's SS parasitics (``make GRADE=1ghz
targets-slice``), and the drop is 0.469% of the 0.6% share.

Top
---

Every top run stands on slice run 2's views. An earlier top run on slice run 1's views is
not counted.

.. list-table:: Top runs, worst setup slack by class (ps), routed
   :header-rows: 1

   * - class
     - run 1
     - run 2
     - run 3
     - run 4
     - run 5
   * - ring banks through their collars, read side
     - +55.8
     - +83.2
     - +90.8
     - +154.5
     - +142.9
   * - ring banks through their collars, address and write side
     - +93.5
     - +72.0
     - +43.9
     - +143.9
     - +151.8
   * - 32-bit feedback counter
     - +58.0
     - +56.6
     - +57.7
     - +43.1
     - +38.8
   * - walkers
     - +26.6
     - +39.7
     - +51.1
     - +41.2
     - +24.4
   * - ready outputs
     - +25.3
     - +22.1
     - +86.9
     - +51.7
     - +76.4
   * - links into the slices
     - +65.1
     - +77.8
     - +74.8
     - +74.6
     - +57.4
   * - input ports
     - +56.8
     - +43.9
     - +46.2
     - -2.1
     - +67.1
   * - flow's worst, SS / hold at FF
     - +24.0 / +7.5
     - +39.7 / +9.4
     - +38.5 / +9.9
     - +7.2 / +7.4
     - +18.0 / +8.9

Run 1 changed only the period and its derived figures (crossing bounds of 1,000 ps, scan
ports 200 ps, ``scan_en`` bounded at 1.0 ns). At placement, before the tree and repair, the
worst classes were the links into slice 3 (-186.2 ps, ``pos_position`` across the die),
``obs_ready`` (-19.9 ps from ``u_core_reset_sync/stage2_q``) and the walkers (-16.8 ps);
repair closed them. After routing the ring banks' read paths kept only 55.8 ps, under the
60 ps margin: the banks were clocked with the registers, and their read data fans out to
all 12 walkers and the fine-lookup register.

Run 2 clocked both ring banks one buffer stage ahead of the registers
(``RING_CLOCK_EARLY_LEVELS = 1``), since the paths into them had 37 ps more than those out.
The read side rose to 83.2 ps and the address side fell to 72.0 ps, as predicted. Sign-off
passed (setup +48.6 ps, hold +10.0 ps, SRAM paths 80.7 ps), but flat timing of both levels
read ``obs_ready`` at +0.8 ps: flat timing counts the port budget from the mean clock
arrival over every register of both levels, which is a slice register 78 ps ahead of the
top's reset synchronizer.

Run 3 clocked that synchronizer's second stage one buffer stage early
(``EARLY_CLOCK_REGISTERS``), since its only path in comes from the first stage beside it.
The ready outputs rose to 86.9 ps, but the repair after the new tree left a walker's
address path into the even bank at 43.9 ps. The flow's repair aims at 10 ps on every path
and knows nothing of the 60 ps SRAM margin, so the SRAM paths' margin was luck.

Run 4 gave the margin to the flow: in the grade's flow mode the paths into and out of the
ring banks are bounded by ``set_max_delay`` at the period less setup uncertainty and 60 ps
(905 ps), so that synthesis and repair work on them. Both sides of the banks rose above
140 ps. The new synthesis (18,008 cells) and tree moved the mean clock arrival from 388 to
336 ps at SS, and the feedback input registers at the west edge, clocked 45 ps after the
mean at FF, got ten hold buffers from repair, which leaves ``fb_line`` to ``fb_in_page`` at
-2.1 ps in the flow's timer with 67.9 ps of hold to spare at FF.

Run 4 was signed off (setup +7.7 ps, hold +8.2 ps, SRAM paths above 140 ps), but its hand-off
check found that its LEF differed from release 1.1's: the pin placer had put the south and
west pins of the new netlist elsewhere within their edge regions. The grade must drop into
1.1's place, so run 5 takes 1.1's 352 signal pin shapes as given
(``flow/tpf_top/pins_1v1.tcl``, written by ``make top-pins-1v1`` from 1.1's routed DEF) and
changes nothing else. Its LEF equals 1.1's, 3,044 lines. The worst feedback input keeps
67.1 ps with six hold buffers, and every class keeps at least 24 ps in the flow's timer.

``runs/tpf_top_1ghz_floorplan.png`` shows run 5's routed top with its macros named (``make
GRADE=1ghz floorplan-picture-top``): the same L, slice positions and ring banks as the
850 MHz grade.
