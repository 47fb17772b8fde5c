Slice sign-off
==============

The slice was rebuilt from the RTL with the forced-close change (synthesis, layout and its
three timing views, one corner a session) and signed off whole with
``signoff run signoff/tpf_slice.toml -j 8 --record``. The third whole run passed, and a
fourth, with the bench's added checks for surviving mutants, passed with the same figures:

::

    SIGNOFF PASS tpf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... synth_cells=18290 die_area_um2=10291 core_area_um2=9856.7 cell_area_um2=3544.5
             wire_length_um=1.2009e+05 power_mw=16.196 period_ns=1.176 setup_slack_ns=0.19989
             hold_slack_ns=0.008619 timed_endpoints=42274 exceptions=7 excepted_endpoints=0

Its figures are in ``runs/signoff.csv``.

Runs before it
--------------

- The first whole run stopped at the design check, because the slice's bench simulates the
  top's RTL around slice 0 and the ring banks' SRAM was missing from the slice's macro list.
  It was added with its model.
- The second reached every check and failed only gatesim. The bench's BIST fault run plants
  faults by instance path, and sign-off's flattened netlists name the slice's SRAMs
  ``u_u_index.u_way0.u_sram.g_macro.u_macro``. The full path named no SRAM there, so only the
  short path ``u_sram.u_macro`` was planted, and index way 0 read 255 as its first failing
  address where 85 was expected, on both netlists and from every start state. The SRAM
  models now take that prefix off. All other checks had passed, among them the bench's
  release run after the AHB-Lite fix.

Excerpts
--------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup, func, SS
     - +199.9 ps, ``u_page_table/pos_count_q[2]`` to ``u_page_table/stale_q[0]``
   * - hold, func, FF
     - +8.6 ps, ``u_replay/g_slot[2].list_q[14]`` to ``g_slot[10].list_q[20]/SI`` (a scan
       path, the same in every mode)
   * - output setup, func, SS
     - +219.3 ps to ``rpl_line[0]``
   * - port skew, func, SS
     - 7.5 ps (at most 58.8), mean arrival 203.7 ps over 1,371 port registers
   * - clock slew, TT
     - 34.0 ps (at most 60)
   * - drop
     - VDD 0.379%, VSS 0.319% (at most 0.6%), fed over the 18 M6 pins of each net
   * - power
     - 16.2 mW on the workload run, func, TT
   * - coverage
     - 468 of 468 lines, 289 of 289 branches
   * - mutants
     - 29 of 30 (one more proved equivalent), control 16 of 20 (third run: 28 of 30)
   * - equivalence
     - 5,040 of 5,040 registers and 197 outputs, with ``scan_en`` = 0
   * - LVS
     - 0 opens in 22,402 nets, 0 shorts (metal traced to the cells' pins; the kit has no
       LVS deck)
   * - DRC
     - no marker beyond the 11 rules that stock blocks break (36 of 110 windows drawn)

Open
----

- Hold inside the slice is +8.6 ps at FF. Flat timing of the top loses a few picoseconds
  inside a block, so this is watched in the project's flat runs.
- The surviving mutants are listed in the verification notes with the reason no port shows
  them.
- The SRAM timing views are typical only, so paths through them are estimates.
