Top drop analysis
=================

The top's share of the static drop budget is 1.4% a net. Sign-off's drop check at the top
was first run with feed points for the chip's bumps (``signoff run ... --only ir``), on the
top routed from the frozen RTL and the signed-off slice. The slices draw their own run's
16.2 mW each, and the top's cells and ring banks about 16.5 mW, so the engine draws about
81 mW at TT on 0.081 mm2.

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - bumps
     - VDD
     - VSS
     - worst place
   * - 1
     - M8 and M9 1.6 um every 21.6 um, M7 every 10.8 um
     - 100 um a net, one point on the nearest strap, slices unpowered
     - 1.81%
     - 3.23%
     - top cells in the column
   * - 2
     - M8 and M9 every 5.4 um
     - 100 um a net, 20 um pads, slices at 16.2 mW
     - 1.77%
     - 2.25%
     - slice 0's and slice 3's pins
   * - 3
     - as 2, M7 over the slices every 5.4 um
     - as 2
     - 1.24%
     - 1.80%
     - slice 0's pins, cells on the west edge
   * - 4
     - as 3
     - 50 um checkerboard, 20 um pads
     - 0.76%
     - 0.80%
     - slice 3's pins

Cause and fix
-------------

Sign-off reads M7 to M9 at about 0.4 ohm a square. In run 1 each bump fed one 1.6 um point,
and the spreading resistance around that point took most of the drop. Run 2 made M8 and M9
as dense as their spacing allows and fed each bump over the straps under its pad, as a pad
does.

In run 2 the worst pins were the slices' own. The analysis draws a slice's current from the
middle of each of its M6 pins, and the current then ran along the 0.288 um pin to the
nearest M7 strap, up to 5.4 um away. A third of the wire loss lay in those pins::

    VSS wire loss W 0.0011086
      M6 4.609e-04 42%
      M8 4.137e-04 37%
      M9 1.992e-04 18%
      M7 2.928e-05  3%

Run 3 put M7 over the slices every 5.4 um, with a strap of each net 0.52 um either side of
the slice's middle. VDD then met its share, but VSS did not: with VSS bumps at x = 100, 200,
300 and 400 um the west edge is 100 um from the nearest one, and the clock buffers there read
1.59%.

Run 4 used a 50 um bump array in a VDD/VSS checkerboard, which meets the share with a
margin of 0.6 points. The plan now states that array, and the integration notes make it a
requirement on the package. The worst standard cells outside the top column then read 0.43%
(VDD) and 0.42% (VSS), from ``make drop-report-top`` on run 4.

Not checked
-----------

- The drop in the chip's grid above M9 and in the bumps themselves.
- The macros' power is Liberty's figure plus the adders of the plan, so the drop is an
  estimate.
