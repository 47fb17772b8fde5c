RTL freeze
==========

The RTL is frozen at commit a1dfadb. The last change the sign-off runs called for was the
AHB-Lite slave taking the core's reset state with the address phase, found by the bench's
``release`` run. Both levels were then signed off whole on this RTL (``slice_signoff.rst``,
``top_signoff.rst``). A later RTL change needs a reason from a report, a review or a failing
test, and is recorded here.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die, bounding box of the L
     - 462.118 x 228.560 um, the notch from (228.706, 121.280) um to the northeast corner
   * - slice outline, from 54% starting utilization
     - 104.706 x 98.280 um, core 102.546 x 96.120 um at 54.01% (5,040 flops as scan flops and
       13,250 other cells, 3,169.3 um2, with 2,154.6 um2 of SRAMs)
   * - slices and top column
     - 10.0 um between slices, the column 110.0 um wide at x = 118.706 um, ring banks 20.33 x
       166.60 um at y = 36.0 um, 40.0 um apart

The sizes are from the floorplan logs of the signed-off layouts (``OUTLINE`` lines of the
slice's and the top's first floorplan step).
