Release 1.1 ECO on the top
==========================

Release 1.1 changes one thing: ``CTRL`` resets to 0x6 (ENABLE 0) instead of 0x7, so the
engine does not train on the memory channel's training pattern after reset. The change is
an ECO on release 1.0's routed top. Release 1.0's RTL, scripts and bench are unchanged and
still rebuild its databases; the RTL, bench and check changes are patches in ``eco/``,
applied to a copy under ``build/eco/src``. The slice does not change.

The patch
---------

``eco/01_rtl.patch`` changes one line of ``tpf_ahb_regs.v``::

    -      ctrl_q <= 3'b111;
    +      ctrl_q <= 3'b110;

The core's copy in ``tpf_core_regs.v`` keeps its reset value: it is not seen at the ports
before the first transfer after a reset (interface specification, Training after reset),
so the specification does not need it changed. ``eco/02_bench.patch`` changes the bench
and the model, and ``eco/03_xcheck.patch`` the four-state reset check's stimulus.

The change in the layout
------------------------

In 1.0's netlist the next state of ``u_ahb/ctrl_q[0]`` is an AO32 whose A2 and A3 carry
the load enable (a CTRL write or the reset), whose A1 carries an OR2 of ``hwdata[0]`` and
the inverted synchronized reset, and whose B1 and B2 hold the register. The OR2 also feeds
bit 0 of both source-mask registers, which must keep their reset value, so it stays. The
ECO moves two pins of the AO32:

.. list-table::
   :header-rows: 1

   * - pin of ``_25644_`` (AO32x1, at 208.764, 14.310 um)
     - 1.0
     - 1.1
   * - A1
     - ``_11833_``, the OR2 of ``hwdata[0]`` and the reset
     - ``net3900``, ``hwdata[0]`` after its input buffer
   * - A2
     - ``_11873_``, the load enable (also on A3)
     - ``_11831_``, the synchronized ``hresetn`` (high out of reset)

The next state is then ``hwdata[0] & rst_n & load | q & !load``, which loads 0 in reset.
``flow/scripts/eco_top.tcl`` finds each object by query: the register by name, its
next-state gate through its D pin, the OR2 through A1, ``hwdata[0]`` through the input
buffers, and the reset through the inverter; it checks that the reset comes from
``u_ahb_reset_sync``, and stops on any other structure. The four touched nets lose their
wires and are routed again by incremental global and detailed routing; no cell is placed
or moved.

.. list-table:: Touched nets (pins including the driver, route segments in the DEF)
   :header-rows: 1

   * - net
     - pins 1.0
     - pins 1.1
     - segments 1.0
     - segments 1.1
   * - ``_11833_``
     - 4
     - 3
     - 17
     - 14
   * - ``net3900``
     - 4
     - 5
     - 31
     - 42
   * - ``_11873_``
     - 8
     - 7
     - 29
     - 27
   * - ``_11831_``
     - 5
     - 6
     - 21
     - 31

The ECO stage's detailed route found no new violation. It reports the same 192 markers
between the ports and the notch that 1.0's route reports, and that sign-off's routing and
DRC checks pass. No antenna violation, and no filler was added.

::

    ECO before _25644_ AO32x1_ASAP7_75t_R A1=_11833_ A2=_11873_ A3=_11873_ B1=_09769_ B2=_11874_ Y=_11875_
    ECO after _25644_ AO32x1_ASAP7_75t_R A1=net3900 A2=_11831_ A3=_11873_ B1=_09769_ B2=_11874_ Y=_11875_
    ECO antenna violations 0
    ECO fillers added 0

Frozen check and goals
----------------------

Sign-off's frozen check compares the ECO's DEF with 1.0's routed DEF, keeping pins, pin
order, outline, placement and the clock tree, with nothing excepted. The goals were set in
``signoff/tpf_top_eco.toml`` before the sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - cells_added
     - 0
     - 0
   * - cells_removed
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - cells_moved
     - (kept by placement)
     - 0
   * - nets_rerouted
     - at most 12
     - 4

Equivalence
-----------

``make eco-equiv`` proves the ECO's routed netlist equal to the patched RTL in a job of the
top's own (both clocks, the slice as a black box, ``scan_en`` held at 0): EQUIVALENT in
10 s. ``make eco-equiv-case`` proves release 1.0's routed netlist against the same RTL,
which ends as a difference (exit 1), as it must. Sign-off's equiv check (against the
patched copy's synthesis) and rtl check passed.

Timing, drop and power
----------------------

Sign-off of the ECO's top (``signoff/tpf_top_eco.toml``), in two runs with ``--only`` and
``--record`` on the same database and copy: the timing, layout and deck checks, then the
function, logic, power and drop checks. Release 1.0's figures are from its top sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (``tpf_top``)
     - 1.1 (``tpf_top_eco``)
   * - setup at SS, worst
     - +112.4 ps
     - +112.4 ps
   * - hold at FF, worst
     - +9.6 ps
     - +9.6 ps
   * - timed endpoints
     - 50,872
     - 50,872 (50,864 in the partial run)
   * - wire length
     - 328,525 um
     - 328,530 um
   * - drop, VDD and VSS (50 um bump array)
     - 0.758%, 0.797%
     - 0.758%, 0.797%
   * - power at TT, workload, with the four slices
     - 81.239 mW
     - 81.236 mW
   * - synthesized top cells (the equivalence reference)
     - 18,206
     - 18,122
   * - bench figures (accepted per 1,000 cycles, first prefetch, BIST cycles)
     - 1000, 14, 20,502
     - 1000, 14, 20,502
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The worst paths do not pass through the changed gate, so setup and hold equal 1.0's.
The partial timing run counted 8 fewer timed endpoints; the whole run of the release
(``release_1v1.rst``) counted 50,872, as 1.0, and the figures below it are the same. The synthesized reference is smaller because
the patched RTL is synthesized afresh, and is never laid out. Every other timing, layout
and deck check passed, DRC and LVS included. The own checks on the ECO's netlists and
parasitics (flat timing in four modes at SS and FF, scan shift through all 60 chains, the
targets, the feed points) gave the figures of 1.0; BIST on the assembled netlist failed its
``bist`` run with 1.0's bench in the copy, because that bench trains without writing
``CTRL``, and passed with the patched one in the release run.


``make eco-paths`` times each pin of the rewired gate on both databases with their
sign-off parasitics (worst slack through the pin, ps):

.. list-table::
   :header-rows: 1

   * - pin, check, corner
     - 1.0
     - 1.1
   * - A1 setup SS (from ``hwdata[0]``)
     - 775.1
     - 815.5
   * - A1 hold FF (from ``hwdata[0]``)
     - 36.7
     - 20.7
   * - A2 setup SS
     - 1256.1 (from ``phase_addr_q``)
     - 1716.5 (from ``u_ahb_reset_sync``)
   * - A2 hold FF
     - 82.7
     - 62.8
   * - A3 hold FF
     - 84.0
     - 88.1

Hold from ``hwdata[0]`` loses 16 ps at FF, because the OR2 is no longer on that path; it
stays 11 ps above the top's worst hold.

What was not checked
--------------------

- The bench cannot see whether a transfer is in flight, and three cases of the
  specification have no directed test (rows E4 to E6 of the design review).
- The ECO changes no slice, so the slice's sign-off, views and GDS are 1.0's.
- The core's copy of ``CTRL`` still resets to 0x7; the specification leaves its reset
  value open because no port shows it.
- The scan_en fan-out and the repeated shapes in the assembled GDS are as in release 1.0
  (see the release record).

