First routed top
================

The top (18,115 synthesized cells, ``REPLAY_STREAMS`` = 12) was placed and routed over four
instances of the slice views from the first routed slice, with ``make route-top``. The die is
the L of the plan, drawn as a 462.4 x 228.6 um rectangle with its northeast quarter blocked
for placement and routing on every layer, because a polygon die is untried in the flow.
Slices 0 and 1 stand in a column on the west edge, slices 2 and 3 side by side in the
southeast quarter, mirrored to face west, and the ring banks upright in the top column.

The first placement missed by 832 ps. The slices' ready outputs were unbuffered, and a 290 ps
slew on about 230 um of wire fed the sequencer's fine lookup flops. After the slice outputs
got a 25 fF load and an 80 ps slew limit in the slice's constraints, and the slice flow put a
buffer at every port, the top met timing at the clock tree stage (+72.7 ps).

Sign-off's timing and layout checks on the routed top, run with ``--only``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack (func, bist, shift, capture; SS, TT, FF)
     - pass: setup +121.1 ps at SS, hold +7.1 ps at FF
   * - clocks
     - pass: latency 384 ps, skew 24.5 ps, port skew 17.6 ps, slew 32.1 ps
   * - electrical
     - pass, after a buffer was put at every switching top port; the first run failed
       ``port_buffers``
   * - placement, macros, grid, routing
     - pass: 27,771 placed cells (3,952.6 um2), 50.1% utilized, 0 router violations

DRC and LVS of the merged GDS also passed, run the same way; the KLayout deck left about
118,000 markers in rules that stock blocks break, which the deck check does not count. The
project's flat timing script, with the slice netlist and SPEF read into each instance, gave
func setup +120.5 ps at SS and +328.0 ps at FF, and hold +19.3 and +7.1 ps. The flow's own
drop estimate at the top was 10.6 mV (1.7%) with M5 straps at a 5.4 um pitch, and 7.0 mV on
VDD and 7.6 mV on VSS after halving it. Sign-off's drop check has not been run at the top,
because its configuration does not give the M9 feed points yet.

With four slices of 22,205 placed cells the engine holds 116,591 placed cells and 18 SRAMs.
The top is timed by the slice's Liberty views as given, so its slack leaves out the paths
inside the slices, and paths through the ring banks rest on their typical-only views and are
estimates. A whole sign-off run of the top and sign-off's drop check were not run yet.
