Integration notes
=================

``tpf_top`` is one temporal-correlation prefetch engine, hardened as a single macro for
placement beside one memory channel's cache. It takes the cache's observation stream, drives
prefetch requests, takes feedback from the far side of the cache and is configured over
AHB-Lite. The chip carries eight copies, one for each channel. These notes describe the
macro as ``make signoff`` builds it and ``make handoff`` delivers it.

Speed grades
------------

The macro comes in two speed grades, 850 MHz and 1 GHz. Both have the same
function (one RTL, ports as in release 1.2 cycle for cycle), release 1.1's outline, pins and
top LEF, the same port budgets and
the same integration rules below. They differ in their layout, so each grade has its own GDS,
Liberty, netlists, SPEF and SDC, and its own slice views. A chip takes one grade's set whole,
from ``build/handoff/`` (850 MHz) or ``build/1ghz/handoff/`` (1 GHz), and never mixes files
of the two.

To choose a grade:

- Both grades fit the same place on the chip, so the floorplan does not depend on the choice.
- The 1 GHz grade needs ``clk_core`` at 1.000 ns or slower. The 850 MHz grade needs 1.176 ns
  or slower. Each grade's Liberty is written at its own period, and the chip's timing reads
  that grade's Liberty and SDC.
- The 1 GHz grade draws more power (section Power), and its drop figures are its own.
- BIST takes 20,502 ``clk_core`` cycles in both grades, 20.5 us at 1 GHz and 24.1 us at
  850 MHz.

Outlines
--------

Release 1.4 adds a second outline of the 850 MHz grade, the rectangular derivative
``tpf_top_rect``, for a die on which the cache's tag pipeline stands beyond the cache and
the engine's slot is a plain rectangle. It is the same module ``tpf_top`` with the same
function, port budgets, clocks, reset and test rules, built around the 850 MHz grade's slice
(the same ``tpf_slice`` views, which its manifest lists with their SHA-1). Its hand-off set
is in ``build/rect/handoff/``.

To choose an outline:

- The L (462.118 x 228.560 um bounding box, notch to the northeast) needs the notch for the
  tag pipeline, with the observation and prefetch wires entering at the notch's edges.
- The rectangle (347.412 x 228.560 um) fits a slot of 350.000 x 228.560 um with nothing cut
  away, and takes the observation and prefetch wires at its north edge.
- The feedback, AHB-Lite, clock, reset and test pins are at the same places in both, on the
  west edge and under the top column on the south edge, so the chip's routes to them do not
  depend on the choice.
- The rectangle exists at 850 MHz only. A chip at 1 GHz takes the L.

Outline of the L
----------------

The macro is an L. Its bounding box is 462.118 x 228.560 um, and the northeast quarter is
cut away for the cache's tag pipeline. The corners of the L, in um from the southwest
corner, are:

.. list-table::
   :header-rows: 1

   * - corner
     - x
     - y
   * - southwest
     - 0.000
     - 0.000
   * - southeast
     - 462.118
     - 0.000
   * - notch, east edge
     - 462.118
     - 121.280
   * - notch, inner corner
     - 228.706
     - 121.280
   * - notch, north edge
     - 228.706
     - 228.560
   * - northwest
     - 0.000
     - 228.560

The notch, from (228.706, 121.280) to (462.118, 228.560) um, holds no cell, wire or supply
strap of the macro. The technology LEF defines no overlap layer, so the macro's LEF gives
the bounding box as its size and covers only the L with obstructions on M1 to M9. The top's
DEF carries the L as its die area. Inside the L, four slice partitions of 104.706 x 98.280
um stand two on the west edge and two in the southeast quarter, with the engine column
(intake, history sequencer with its two ring banks, issue stage) between them.

Outline of the rectangle
------------------------

The rectangle is 347.412 x 228.560 um, from (0, 0) to (347.412, 228.560) um. Slices 0 and 1
stand on the west edge as in the L, the engine column is 110 um wide from x = 118.706 um,
and slices 2 and 3 stand east of it, one above the other. The macro's LEF covers the whole
rectangle with obstructions on M1 to M9, and its DEF gives the rectangle as its die area.

Pins
----

The pins of both outlines are below. Where the rectangle differs, its edge is given after
the L's.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - pins
     - edge and layer
   * - observation
     - ``obs_valid``, ``obs_ready``, ``obs_line[39:0]``, ``obs_hit``, ``obs_demand``,
       ``obs_source[5:0]``
     - 50
     - L: notch, east-facing edge, M4. Rectangle: north edge, x = 120.7 to 171.7 um, M5
   * - prefetch
     - ``pf_valid``, ``pf_ready``, ``pf_line[39:0]``, ``pf_confidence[1:0]``,
       ``pf_depth[1:0]``
     - 46
     - L: notch, north-facing edge near the inner corner, M5. Rectangle: north edge,
       x = 175.7 to 226.7 um, M5
   * - feedback
     - ``fb_valid``, ``fb_ready``, ``fb_line[39:0]``, ``fb_kind[1:0]``
     - 44
     - west edge, at the mouth of the channel between slices 0 and 1, 25 on M4 and 19 on M6
   * - AHB-Lite
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``, ``hrdata[31:0]``, ``hreadyout``,
       ``hresp``
     - 88
     - south edge, M5
   * - core clock and reset
     - ``clk_core``, ``rst_core_n``
     - 2
     - south edge, M5
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[59:0]``, ``scan_out[59:0]``
     - 122
     - south edge, M5
   * - supply
     - ``VDD``, ``VSS``
     - 85 straps each (L)
     - M9, 1.6 um straps every 5.4 um over the whole macro

Nothing is on the rectangle's east edge. The meaning of every port, the register map and the behaviour in each mode are in the
interface specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - clocks
     - in scan test
   * - ``clk_core``
     - 1.176 ns (850 MHz grade) or 1.000 ns (1 GHz grade)
     - the whole engine, its SRAMs and memory BIST
     - 10 ns from the tester
   * - ``hclk``
     - 2.0 ns (500 MHz)
     - the AHB-Lite slave only
     - 10 ns from the tester

- The two clocks may come from unrelated sources. Every crossing between them is inside the
  macro, synchronized and bounded, so the chip needs no constraint between them.
- The clock trees are inside the macro. The chip delivers each clock to its pin, and the
  macro's Liberty carries the insertion delay in its arcs.
- Both clocks must run while their resets are asserted, because the minimum reset lengths are
  counted in cycles of a running clock.
- ``hclk`` may be slower than 2.0 ns, and may stop while ``hresetn`` is high and no AHB-Lite
  transfer is in progress. After a core reset, ``obs_ready`` rises only once ``hclk`` has
  run to send the configuration.

Clock arrival over every register of both levels, from flat timing of each grade's sign-off
netlists (func mode):

.. list-table::
   :header-rows: 1

   * - clock
     - 850 MHz, SS
     - 850 MHz, FF
     - 1 GHz, SS
     - 1 GHz, FF
     - rectangle, SS
     - rectangle, FF
   * - ``clk_core``
     - 362.7 to 464.1 ps
     - 205.5 to 277.3 ps
     - 354.6 to 475.7 ps
     - 198.2 to 281.8 ps
     - 327.5 to 425.1 ps
     - 184.3 to 250.2 ps
   * - ``hclk``
     - 118.2 to 147.1 ps
     - 60.6 to 75.7 ps
     - 117.1 to 147.3 ps
     - 60.0 to 76.0 ps
     - 123.1 to 154.4 ps
     - 63.6 to 79.4 ps

The spread of ``clk_core`` includes the clock gates' branches, which arrive after the free
tree's leaves.

Port budgets
------------

The budgets are the external delays assumed at the pins, against the mean arrival of the
clock at the macro's port registers. The chip's logic on the other side must fit in the rest
of the cycle. Every input is timed with a BUFx4 driving it, and every output with 5 fF of
load. A stronger load or a weaker driver must be rechecked against the macro's Liberty.

.. list-table:: Macro budgets, func and bist
   :header-rows: 1

   * - ports
     - direction
     - clock
     - external delay, max
     - min
   * - ``obs_valid``, ``obs_line``, ``obs_hit``, ``obs_demand``, ``obs_source``, ``pf_ready``
     - in
     - ``clk_core``
     - 470 ps
     - 0
   * - ``obs_ready``, ``pf_valid``, ``pf_line``, ``pf_confidence``, ``pf_depth``
     - out
     - ``clk_core``
     - 530 ps
     - 0
   * - ``fb_valid``, ``fb_line``, ``fb_kind``
     - in
     - ``clk_core``
     - 590 ps
     - 0
   * - ``fb_ready``
     - out
     - ``clk_core``
     - 590 ps
     - 0
   * - AHB-Lite inputs
     - in
     - ``hclk``
     - 1,000 ps
     - 0
   * - AHB-Lite outputs
     - out
     - ``hclk``
     - 1,000 ps
     - 0
   * - ``rst_core_n``, ``hresetn``
     - in
     - none
     - 2,000 ps to every register, no hold check
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - their chain's clock
     - a fifth of the period
     - 0

In shift and capture the functional budgets stay as above, with 10 ns clocks. ``scan_en``
is launched by the tester at the test clocks' falling edge and may settle up to 2.0 ns
later. ``test_mode`` is static within every mode and is not timed.

The partition's own budgets, from the top's wire lengths, are below. They hold for every
slice instance, and the top's flow and sign-off time the slices against them through the
slice's Liberty.

.. list-table:: Partition budgets (``tpf_slice``), func and bist
   :header-rows: 1

   * - ports
     - direction
     - external delay, max
   * - ``obs_*``, ``fb_*``, ``pos_*``, ``cfg_*``, ``bist_start``
     - in
     - 650 ps
   * - ``rst_n``, ``open_ready``, ``close_ready``, ``close_forced_ready``, ``trig_ready``,
       ``rpl_ready``, ``fine_*``
     - in
     - 370 ps
   * - every output except ``scan_out``
     - out
     - 630 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - a fifth of the period
   * - ``scan_en`` (shift and capture)
     - in
     - 3.0 ns after the falling edge

Partition inputs are timed with a BUFx4 driving them and outputs with 25 fF, the top's wire
to its first repeater. Every minimum delay is 0.

Resets
------

``rst_core_n`` and ``hresetn`` are asynchronous and active low, and may be asserted alone
or together, in any order.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles with ``clk_core`` running
   * - ``hresetn``
     - 4 ``hclk`` cycles with ``hclk`` running

What each does alone, and when the ready outputs rise afterwards, is given in the interface
specification (section Clocks and resets). After ``rst_core_n`` the engine clears its index
and ring before it accepts observations, so ``obs_ready`` rises within 2,100 cycles of the
reset's end. In scan test the reset synchronizers pass their inputs straight through, so
the tester controls both resets like any other input.

Power
-----

``VDD`` and ``VSS`` are reached on the macro's M9 straps. The macro meets its share of the
static drop budget (1.4% at the top, 0.6% inside a slice) only if the chip feeds it from a
bump array at least as dense as the one that the drop analysis assumed: bumps on a 50 um
grid in a VDD and VSS checkerboard, each on a pad of at least 20 um that covers the straps
of its net. On the L that is 13 VDD and 13 VSS bumps, and on the rectangle 14 and 14.

.. list-table::
   :header-rows: 1

   * - feed
     - VDD drop
     - VSS drop
   * - 50 um checkerboard, 20 um pads (the delivered analysis of the L)
     - 0.758%
     - 0.797%
   * - 50 um checkerboard, 20 um pads, rectangle
     - 0.546%
     - 0.616%
   * - 100 um between bumps of each net, 20 um pads
     - 1.24%
     - 1.80%

Power at TT over the workload's sustained window, and the worst drop of either rail with
the 50 um array:

.. list-table::
   :header-rows: 1

   * - grade
     - engine
     - each slice
     - standard cells of the engine
     - drop, top / slice
   * - 850 MHz
     - 69.1 mW
     - 13.6 mW
     - 15.5 mW
     - 0.671% / 0.308%
   * - 1 GHz
     - 81.9 mW
     - 16.1 mW
     - 18.5 mW
     - 0.792% / 0.436%

The SRAMs draw 53.6 mW of the 850 MHz figure (63.4 mW at 1 GHz). A sparser feed must be
rechecked. The drop in the chip's own grid above M9 is outside the macro's budget.

Test
----

- Scan has 60 chains: 11 of the top's on ``clk_core`` (up to 400 flops), one on ``hclk``
  (220 flops), and 12 in each slice (up to 420 flops). They are numbered as in the
  interface specification, and all 60 must be connected.
- Shift runs with ``test_mode`` 1 and ``scan_en`` 1, capture with ``test_mode`` 1 and
  ``scan_en`` 0. ``clk_core`` and ``hclk`` must be pulsed in separate cycles in capture.
- ``scan_en`` must change at the falling edge of the test clocks and settle within 2.0 ns,
  in both outlines and both grades, because the slice is signed off against that window.
  Inside the macro it is a buffer tree, bounded at 1.0 ns in the flow: 10 cells and
  496.7 ps from the port to the latest scan flop at SS at 850 MHz, 15 cells and 621.0 ps at
  1 GHz, and 11 cells and 516.8 ps in the rectangle. Flat timing of both levels gives it +2,257.1 ps of setup and +4,774.2 ps of hold at
  SS in the 850 MHz grade. Launched at the rising edge it would miss hold by 134.8 ps at
  FF into the ``hclk`` chain, since the flow does not repair hold on it.
- Every clock gate opens while ``scan_en`` is 1, so all chains shift whatever the gates'
  functional enables are.
- With ``test_mode`` 1 every SRAM is off and bypassed, so the logic around it is covered by
  scan. The SRAMs themselves are covered by memory BIST.

Memory BIST
-----------

BIST is run over AHB-Lite with the registers of the interface specification (sections
AHB-Lite registers and Memory BIST):

1. Write 1 to ``BIST_CTRL`` (0x018). ``obs_ready`` and ``fb_ready`` fall, and every SRAM
   runs March C- on its BIST port.
2. Poll ``STATUS`` (0x014) until ``BIST_DONE`` is set; this takes 20,502 ``clk_core``
   cycles. ``BIST_CYCLES`` (0x01C) gives the count.
3. ``BIST_FAIL`` in ``STATUS`` is set if any SRAM failed. ``BIST_FAIL`` (0x020) has one bit
   for each of the 18 SRAMs, and ``BIST_ADDR`` *n* (0x040 + 4 *n*) gives SRAM *n*'s first
   failing address.

The engine then initializes as after reset and raises ``obs_ready``. ``CTRL`` keeps its
value through BIST, so an engine that was training trains again without a write. The
testbench runs this sequence with all SRAMs passing and with stuck bits and coupling faults
planted, on RTL and on the assembled final netlist (``make bist-netlist``).

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff/`` (``build/1ghz/handoff/`` for
the 1 GHz grade, ``build/rect/handoff/`` for the rectangle), from the layouts that
``make signoff`` signs off, and ``make handoff-check`` loads each in the tool that reads it.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tpf_top.gds``
     - the assembled macro, with the four slices merged and the 18 SRAMs placed as cells by
       name (the kit has no layout for its SRAMs)
   * - ``tpf_top.lef``
     - bounding box, signal pins from the routed DEF, ``VDD`` and ``VSS`` on the M9
       straps, and obstructions on M1 to M9 over the L only, or over the whole rectangle
   * - ``tpf_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models of the macro, written from the routed database and sign-off's
       parasitics, one corner a session, with the func mode's constraints and no driving cell
   * - ``tpf_top.v``, ``tpf_slice.v``
     - the routed netlists with scan stitched
   * - ``tpf_top_SS.spef``, ``_FF.spef``, ``tpf_slice_SS.spef``, ``_FF.spef``
     - parasitics of the top and of the slice
   * - ``tpf_top_func.sdc``, ``_bist.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - self-contained constraints of each mode, with the port delays as numbers
   * - ``tpf_slice.lef``, ``tpf_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the partition's abstract and timing views
   * - ``MANIFEST.rst``
     - each file, what it is, and the sign-off run and commit it came from

The macro's Liberty leaves out exceptions given with ``-through`` or ``-to``, so it can be
tighter than the layout on those paths. Its arcs for an observation input, a prefetch output,
feedback and AHB-Lite agree with flat timing of the same paths within 0.7 ps.

What rests on estimates
-----------------------

- The SRAMs have typical-only timing and power views. Every path into or out of an SRAM is
  timed with twice the cells' derate, and its figures, the power and the drop are estimates.
- The kit gives one set of wire values, so the SPEF files of all corners are the same.
- DRC runs on sign-off's sampled windows of the top.

What the integrator does
------------------------

- With the L, keep the notch for the tag pipeline and bring the observation and prefetch
  wires in at the notch edges. With the rectangle, bring them in at the north edge.
- Bring the feedback wires in at the west edge, within the port budgets.
- Feed ``VDD`` and ``VSS`` on M9 at least as densely as the drop analysis assumed.
- Hold each reset for at least its minimum length with its clock running.
- Change ``scan_en`` at the test clocks' falling edge, pulse ``clk_core`` and ``hclk``
  separately in scan capture, and connect all 60 chains.
- Write 0x7 to ``CTRL`` (0x004) when training should start, once the memory channel has
  ended its own training, or read ``CTRL``, set bit 0 and write it back to keep the other
  bits. ``CTRL`` resets to 0x6, so the engine accepts observations without training until
  then. After ``hresetn`` the write must be made again. After ``rst_core_n`` alone it need not.
- Write the other registers after reset where their reset values do not suit.
