Integration notes
=================

``tpf_top`` is one temporal-correlation prefetch engine, hardened as a single macro for
placement beside one memory channel's cache. It takes the cache's observation stream, drives
prefetch requests, takes feedback from the far side of the cache and is configured over
AHB-Lite. The chip carries eight copies, one for each channel.

Outline and pins
----------------

The macro is an L, its bounding box with the northeast quarter cut away. The notch is left
for the cache's tag pipeline and holds no cell, wire or power strap of the macro. The plan
(section Floorplan) gives the sizes, which are first numbers until the first synthesis, and
their derivation.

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
     - notch, east-facing edge, M4
   * - prefetch
     - ``pf_valid``, ``pf_ready``, ``pf_line[39:0]``, ``pf_confidence[1:0]``,
       ``pf_depth[1:0]``
     - 46
     - notch, north-facing edge near the corner, M5
   * - feedback
     - ``fb_valid``, ``fb_ready``, ``fb_line[39:0]``, ``fb_kind[1:0]``
     - 44
     - west edge, at the mouth of the channel between slices 0 and 1, M4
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
     -
     - M9 straps over the whole L

The meaning of every port, the register map and the behaviour in each mode are in the
interface specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - clocks
     - in scan test
   * - ``clk_core``
     - the whole engine, its SRAMs and memory BIST
     - driven by the tester
   * - ``hclk``
     - the AHB-Lite slave only
     - driven by the tester

The periods in each mode are in the plan (section Clocks, resets and modes).

- The two clocks may come from unrelated sources. Every crossing between them is inside the
  macro, synchronized and bounded, so the chip needs no constraint between them.
- In scan capture, ``clk_core`` and ``hclk`` must be pulsed in separate cycles.
- Both clocks must run while their resets are asserted, because the minimum reset lengths are
  counted in cycles of a running clock.

Resets
------

``rst_core_n`` and ``hresetn`` are asynchronous and active low, and may be asserted alone
or together, in any order. Their minimum lengths, what each does alone and when the ready
outputs rise afterwards are given in the interface specification, section Clocks and resets.
After ``rst_core_n`` the engine clears its index and ring before it accepts observations, so
``obs_ready`` stays low for some time after the reset ends.

In scan test the reset synchronizers pass their inputs straight through, so the tester
controls both resets like any other input.

Timing at the pins
------------------

The port budgets in the plan (section Port budgets) are the external delays assumed at the
pins, against the mean arrival of the clock at the macro's port registers. The chip's logic
on the other side must fit in the rest of the cycle. The macro is timed with the driving
cell, load and minimum delays stated there, and a stronger load or a weaker driver must be
rechecked against the macro's Liberty.

``pf_ready`` may be held low for as long as the cache needs, including during memory BIST.
Observations and feedback are accepted at one a cycle whenever ``obs_ready`` and
``fb_ready`` are high, and the engine holds them low only in reset, initialization, BIST
and while its configuration is sent again after a reset.

Power
-----

``VDD`` and ``VSS`` are reached on the macro's M9 straps, in 1.6 um straps every 5.4 um.
The macro meets its share of the static drop budget only if the chip feeds it from a bump
array at least as dense as the one in the plan (section Power grid and IR drop): bumps on a
50 um grid in a VDD and VSS checkerboard, each on a pad of at least 20 um that covers the
straps of its net. With bumps 100 um apart on each net the drop at the top was 1.8% on VSS
against its 1.4% share. A sparser feed must be rechecked. The drop in the chip's own grid above M9 is outside the macro's budget.

Test
----

- Scan has 60 chains, numbered as in the interface specification. ``test_mode`` and
  ``scan_en`` are static within each test mode.
- Shift runs with ``test_mode`` 1 and ``scan_en`` 1. Capture runs with ``test_mode`` 1 and
  ``scan_en`` 0.
- With ``test_mode`` 1 every SRAM is off and bypassed, so the logic around it is covered by
  scan. The SRAMs themselves are covered by memory BIST.
- Memory BIST is started and read over AHB-Lite, as the interface specification describes
  (section Memory BIST). Observations and feedback are refused while it runs.

Hand-off views
--------------

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the assembled macro, with the four slices and all SRAMs merged
   * - LEF
     - the L outline, signal pins, supply pins on M9, and obstructions
   * - Liberty
     - timing models of ``tpf_top`` at the slow and fast corners
   * - netlist
     - the routed Verilog netlist with scan stitched, and the slices' netlists
   * - SPEF
     - parasitics of the top and of each slice, at both corners
   * - SDC
     - constraints for ``func``, ``bist``, ``shift`` and ``capture``
   * - partition abstracts
     - LEF and Liberty of ``tpf_slice``

Arcs through the SRAMs rest on the macros' typical-only timing views, so their figures are
estimates. The run records under ``runs/`` give the final figures and what was left
unchecked.

What the integrator does
------------------------

- Keep the notch for the tag pipeline. If the rectangular fallback outline named in the plan's
  risks is delivered, its LEF covers the notch with blockages, and the chip's cells can go
  there only once that LEF is cut back to the L.
- Bring the observation and prefetch wires in at the notch edges and the feedback wires at
  the west edge, within the port budgets.
- Feed ``VDD`` and ``VSS`` on M9 at least as densely as the drop analysis assumed.
- Hold each reset for at least its minimum length with its clock running.
- Pulse ``clk_core`` and ``hclk`` separately in scan capture, and connect all 60 chains.
- Configure the engine over AHB-Lite after reset where the reset values do not suit. With
  its reset values every source trains.
