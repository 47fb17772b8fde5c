First routed slice
==================

The slice (``REPLAY_STREAMS`` = 12, 18,453 synthesized cells) was carried from its netlist
to GDS and timing views with ``make route-slice views-slice``, and signed off once in full
(``signoff run signoff/tpf_slice.toml``, 25 minutes).

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow / fast (ps)
     - hold slow / fast (ps)
     - overflow
     - violations
   * - detailed placement
     - +88.4
     - not repaired
     -
     -
   * - clock tree, after repair
     - +126.3 / +337.0
     - +33.1 / +12.0
     -
     -
   * - global route
     - +146.3 / +335.2
     - +32.3 / +12.1
     - 0
     -
   * - final
     - +155.2 / +344.6
     - +27.1 / +11.3
     - 0
     - 0
   * - sign-off, func
     - SS +178.6, TT +305.0, FF +359.4
     - SS +26.5, TT +18.8, FF +11.1
     -
     - 0

The die is 104.814 x 98.28 um with 22,205 cells (3,570.2 um2) and four SRAMs (2,154.6
um2), 58.54% utilized. Sign-off measured a clock latency of 219 ps at SS, 24.9 ps of skew,
13.0 ps of port skew and 35.2 ps of clock slew at the typical corner. Hold repair added
1,225 buffers after the clock tree and 451 at global route.

The clock tree is built on M5 wire estimates with BUFx12f buffers and a 40 ps skew bound.
The four SRAM clock pins are taken off the net before the tree is built and hung afterwards
on buffers beside their pins, each fed from the nearest leaf buffer's input, so that the
SRAMs are not clocked far ahead of the registers.

Every layout and timing check of the whole run passed: slack, clocks, electrical, sdc,
constrained, exceptions, corners, parasitics, placement, grid, macros, routing, drc, lvs,
equiv, rtl, crossings and structure. The KLayout deck left 15,281 markers in eleven rules
that stock blocks also break, which the deck check does not count. The bench, coverage,
mutants, gatesim, power and ir checks failed at one line, because the configuration lacked
the ring bank's simulation model, which the top's bench needs:

.. code-block:: text

   %Error-MODMISSING: rtl/tpf_sram.v:17:7: Cannot find file containing module: 'fakeram7_2048x39'

The configuration now names that model. A scratch run of power and drop with it gave 16.27
mW at TT and 0.336% of drop on VDD (0.329% on VSS) against the slice's share of 0.6%. That
figure is an estimate until the repository's own run repeats it. The fakeram Liberty is
typical only, so SRAM path figures are estimates too.

Hold at the fast corner is 11.1 ps, which leaves about 5 ps once flat timing takes the 4 to
6 ps that a block loses inside the top.

After the forced-close change in the page table, the same flow on the new netlist gave
21,878 cells, setup +180.0 ps at the slow corner and hold +8.7 ps at the fast one by the
flow's own timer. That layout has not been signed off, and the top still uses the views of
the first routed slice.
