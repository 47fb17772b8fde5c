Top sign-off
============

The top was synthesized from the frozen RTL, placed and routed over four instances of the
signed-off slice's views (one corner a session), with the denser M8 and M9 grid and the M7
straps over the slices of ``runs/top_drop.rst``, and signed off whole with
``signoff run signoff/tpf_top.toml -j 8 --record`` at commit 187f486:

::

    SIGNOFF PASS tpf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=18206 die_area_um2=1.0562e+05 core_area_um2=1.0406e+05
             cell_area_um2=4001.6 wire_length_um=3.2852e+05 power_mw=81.239 period_ns=1.176
             setup_slack_ns=0.11243 hold_slack_ns=0.009564 timed_endpoints=41560
             exceptions=15 excepted_endpoints=2128 max_delays_ns=3.176

The run took 56 minutes on 8 threads, 6 of them in DRC. A second whole run at commit
a7b37c9, with the bench's added checks for surviving mutants and the slice signed off again
with them, passed with the same figures and 20 of 20 control mutants. An earlier start stopped at the
structure check on seven unread inputs, ``fb_line[5:0]`` (feedback acts on the page) and
``htrans[0]`` (NONSEQ and SEQ are taken alike). Both are now listed with their reasons.

Excerpts
--------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup, func, SS
     - +112.4 ps, ``u_core_regs/count_feedback_q[0]`` to ``count_feedback_q[31]``
   * - output setup, func, SS
     - +177.5 ps, ``u_core_reset_sync/stage2_q`` to ``fb_ready``
   * - hold, func, FF
     - +9.6 ps, ``u_issue/gen_slot[30].line_q[29]`` to ``gen_slot[12].line_q[29]/SI``
   * - setup, capture, SS
     - +741.8 ps, ``u_core_regs/access_error_q`` to ``u_ahb/hrdata_q[23]``
   * - port skew, func, SS
     - clk_core 6.0 ps over 157 port registers (mean arrival 342.2 ps), hclk 1.2 ps over 127
   * - clock slew, TT
     - 30.4 ps (at most 60)
   * - drop, 50 um bump array
     - VDD 0.758%, VSS 0.797% (at most 1.4%), both at slice 3's pins
   * - power, workload, TT
     - 81.24 mW, each slice at the 16.2 mW of its own run
   * - coverage
     - 1,006 of 1,006 lines, 558 of 558 branches (2 points excluded in the sequencer)
   * - mutants
     - 28 of 30 (2 more proved equivalent), control 18 of 20 (second run: 20 of 20)
   * - levels
     - the slice's own run says PASS on the same GDS and RTL
   * - LVS
     - 0 opens in 29,380 nets, 0 shorts, the slices traced to their pins
   * - DRC
     - no marker beyond the 16 rules that stock blocks break (217 of 1,081 windows drawn)
   * - routing
     - 0 violations, 0 opens, no signal above M7

The project's own checks on the same netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both levels, func, bist, shift and capture at SS and FF
     - worst setup +111.8 ps (func SS), worst hold +8.6 ps (FF, inside a slice); all 8 pass
   * - clock arrival over both levels, clk_core
     - 300.7 to 394.3 ps at SS, 164.7 to 234.7 ps at FF
   * - clock arrival, hclk
     - 73.5 to 91.0 ps at SS
   * - scan shift, 60 chains
     - all shift; top 11 x 400 flops on clk_core and 1 x 220 on hclk, slices 12 x 420
   * - drop outside the top column, standard cells
     - VDD 0.430%, VSS 0.417% (run 4 of ``runs/top_drop.rst``, the same layout)
   * - SRAM path setup slack
     - ring banks 148.7 ps in, 168.9 ps out
   * - SLVT share
     - 0 of 27,956 cells

Open
----

- Hold is +9.6 ps at the top and +8.6 ps inside the slices at FF, both on scan paths.
- The surviving mutants are listed in the verification notes.
- Paths through the SRAMs and the SRAMs' power are estimates from typical-only views.
- DRC ran on a sample of windows, as sign-off draws them.
