Power of release 1.3: clock gates
=================================

Release 1.2's engine drew 29.80 mW of standard cells over the workload window at 850 MHz
and 34.78 mW at 1 GHz (``runs/power_1v2.rst``). Half of a slice's went to flops on free
clocks and the tree that fed them, while the groups that held most of those flops loaded in
a few percent of the cycles. Release 1.3 gates those groups in the RTL. This record is the
first and only attempt, which met the target of 20% in both grades with room to spare.

What changed
------------

- The page table's offsets and count, one gate an entry, opened for the entry an open would
  take and for valid entries whose low eight page bits match the observation (an early
  cover of the 34-bit compare, which arrives too late for an enable).
- Every entry of the slice's close buffer, close update queue and the index's coarse, fine
  and feedback queues, on ``may_push`` and ``may_pop``, which leave out the late compare,
  lookup and grant terms.
- Test logic held still: the slice and ring BIST engines and the top BIST controller on
  their start or busy state, and the collars' bypass registers on ``test_mode``.
- At the top: the walkers, the sequencer's close buffers and trigger registers, the issue
  stage's input buffer tails, the feedback link fields, the event counters, the
  configuration copy and access registers, and the AHB-Lite configuration registers.
- Gates whose registers have a reset are held open while it is asserted, and every gate
  opens with ``scan_en``. The plan's section Power lists every group and enable.

The slice went from 48 to 83 gates, with 4,146 of its 5,040 flops behind them, and the top
from 33 to 77, with 3,458 of 4,628. Where a gate's enable is the load itself the load mux
went, so the top lost about 740 cells (17,994 to 16,992 synthesized) and the slice's
netlist stayed at 18,304.

Two layout changes followed from the gates:

- The SRAM and ring-bank clock buffers copy the nearest leaf buffer of the register tree.
  With the collars gated, the nearest leaf sat behind a gate that only test mode opens, and
  sign-off's gate-level simulation failed every run on the routed slice. Leaf buffers behind
  a gate are now left out (``flow/scripts/clock_leaves.tcl``).
- The gated registers' branches arrive later than the SRAMs' on the free tree, and the
  1 GHz slice's paths into its index SRAMs came out at 58.9 ps against the 60 ps target
  (``make targets-slice`` with sign-off's parasitics). Its flow mode now bounds the paths
  into and out of the SRAMs at the period less uncertainty and the margin, as the top's
  does.

Power
-----

Sign-off's power check over the workload window, stage-by-stage build of f76baa9's sources
(850 MHz) and of the same sources after the SRAM margin (1 GHz), ``make signoff``.

.. list-table:: Standard-cell power by unit, 850 MHz (mW)
   :header-rows: 1

   * - unit
     - release 1.2
     - release 1.3
   * - slice page table
     - 1.452
     - 0.689
   * - slice queues (close and index)
     - 1.268
     - 0.217
   * - slice BIST and collars
     - 0.487
     - 0.040
   * - slice clock tree
     - 1.533
     - 0.866
   * - slice, other units
     - 0.935
     - 0.940
   * - **slice**
     - **5.676**
     - **2.750**
   * - top link buffers
     - 0.998
     - 0.441
   * - top walkers
     - 0.766
     - 0.204
   * - top history sequencer
     - 1.057
     - 0.872
   * - top core and AHB registers
     - 0.603
     - 0.233
   * - top BIST and collars
     - 0.318
     - 0.048
   * - top clock tree
     - 2.017
     - 1.435
   * - top, other units
     - 1.335
     - 1.292
   * - **top**
     - **7.092**
     - **4.525**
   * - **engine (top and four slices)**
     - **29.796**
     - **15.525**

The 1 GHz grade falls alike: a slice from 6.641 to 3.198 mW, the top from 8.213 to
5.671 mW, the engine from 34.776 to 18.461 mW (46.9% lower). Before the SRAM margin its
slice drew 3.222 mW and its top 5.292 mW.

.. list-table:: Sign-off groups, 850 MHz slice (mW)
   :header-rows: 1

   * - group
     - release 1.2
     - release 1.3
   * - clock
     - 1.533
     - 0.864
   * - sequential
     - 3.363
     - 1.133
   * - combinational
     - 0.780
     - 0.753
   * - leakage (within the groups)
     - 0.520
     - 0.520

Sequential power fell by two thirds, since a gated flop draws almost nothing while its gate
is closed, and the clock tree by 44%, since the leaf nets behind closed gates are still.
Combinational power and leakage stayed, as expected: no logic was removed from the paths
that switch, and threshold voltage was left alone.

After the clock trees, the largest units are now the page table's compare and search logic,
the index's pipeline registers, the replay streams, the intake, the issue stage and the
history sequencer's own registers, whose flops load in most cycles of traffic. They are not
gated.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz, 1.2
     - 850 MHz, 1.3
     - 1 GHz, 1.2
     - 1 GHz, 1.3
   * - slice setup / hold (ps)
     - +199.9 / +8.6
     - +135.5 / +10.6
     - +67.9 / +10.2
     - +79.9 / +10.1
   * - top setup / hold (ps)
     - +112.4 / +9.6
     - +79.7 / +9.3
     - +28.8 / +8.8
     - +27.5 / +9.7
   * - flat timing setup / hold (ps)
     - +111.8 / +8.6
     - +79.7 / +6.5
     - +28.5 / +8.9
     - +7.5 / +9.7

The 850 MHz slice lost setup margin to the gates' clock-to-enable paths and the later
gated branches, but keeps over 130 ps. Before the SRAM margin the 1 GHz levels read +54.2
and +36.6 ps of setup and +9.1 and +8.4 ps of hold. The 1 GHz grade's flat setup is thin
(+7.5 ps in func and bist at SS), on a path across both levels.

Not tried
---------

- Gating the SRAMs' clocks, since the stated figure stands for each macro at any activity.
- Threshold-voltage swaps, which save leakage only (about 1 to 2 nW a cell at TT).
- Gating the issue stage's output register and input buffer heads, since ``pf_line``
  would then hold where release 1.2 shows the next line (the port transcripts differ).
