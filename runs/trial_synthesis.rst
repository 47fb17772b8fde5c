Trial synthesis and the number of replay streams
================================================

The first synthesis of the whole RTL, at the slow corner with RVT and LVT cells and the
SRAMs as macros, counted the cells of each level for three values of ``REPLAY_STREAMS``
(``make synth-slice synth-top REPLAY_STREAMS=N``). The counts exclude the buffers, taps and
clock tree that layout adds.

.. list-table::
   :header-rows: 1

   * - ``REPLAY_STREAMS``
     - slice cells
     - top cells
     - engine cells (four slices and the top)
   * - 4
     - 16,150
     - 15,328
     - 79,928
   * - 8
     - 17,428
     - 16,555
     - 86,267
   * - 12
     - 18,414
     - 18,115
     - 91,771

The plan asked for the value within 4 to 12 nearest 24,000 cells a slice, which is 12. We
set it as the default at both levels. The slice stays below the plan's estimate because the
page table keeps no 64-bit touched map: a line is new when it is not among the ten held
offsets, which gives the same records. We added no logic to reach the estimate.

Synthesis estimated the 1,176 ps clock met at both levels with 3 to 4 ps to spare, with no
SLVT cell. The first placement of the slice at ``REPLAY_STREAMS`` = 8 had a worst slack of
+101 ps at the slow corner (see the placement record).
