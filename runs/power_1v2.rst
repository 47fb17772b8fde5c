Power of release 1.2
====================

Release 1.2 is commit 176c1b6, with its 850 MHz grade (``tpf_slice`` and ``tpf_top_eco``)
and its 1 GHz grade (``tpf_slice_1ghz`` and ``tpf_top_1ghz``). Its sign-off reports average
power over the whole bench run, reset, initialization and drain included. Here we measure
the same layouts over the bench's workload window alone, break the standard-cell power down
by unit and by register group, and plan the cuts for the next release. Its target is the
engine's standard-cell power (the top's plus four slices') at least 20% below the windowed
figure below, in each grade. The SRAMs' power is the stated figure and stays, their clocks
are not gated, and threshold voltage is no power item here (an LVT cell leaks only 1 to
2 nW more than an RVT one at TT).

Runs
----

Every figure comes from sign-off's power check, run alone on release 1.2's own build. In a
clone at 176c1b6 with ``build/`` linked to the release build
(``/var/cache/okra-tpf/release12_build``, read only), each of the four configurations got a
``[power]`` table with the window that its own report gives as ``bench_workload_start_ns``
and ``bench_workload_end_ns``:

.. list-table::
   :header-rows: 1

   * - configuration
     - from_ns
     - to_ns
     - power check
   * - ``signoff/tpf_slice.toml``
     - 2435
     - 7139
     - PASS, 302 s
   * - ``signoff/tpf_top_eco.toml``
     - 2457
     - 7161
     - PASS, 359 s
   * - ``signoff/tpf_slice_1ghz.toml``
     - 2096
     - 6096
     - PASS, 434 s
   * - ``signoff/tpf_top_1ghz.toml``
     - 2096
     - 6096
     - PASS, 375 s

``signoff validate`` accepted all four (and refused a misspelt ``power.from_nsx``). The
slices ran first, two at a time, then the tops:

::

    signoff run signoff/tpf_slice.toml --only power --out /var/cache/okra-tpf/power12/tpf_slice -j 4
    signoff run signoff/tpf_slice_1ghz.toml --only power --out /var/cache/okra-tpf/power12/tpf_slice_1ghz -j 4
    signoff run signoff/tpf_top_eco.toml --only power --out /var/cache/okra-tpf/power12/tpf_top_eco -j 4
    signoff run signoff/tpf_top_1ghz.toml --only power --out /var/cache/okra-tpf/power12/tpf_top_1ghz -j 4

Each report notes the window, for example ``activity is counted from 2435 to 7139 ns of
the run's 7661.64``, and its ``workload_ns`` is the window's length (4,704 ns, or 4,000
clk_core cycles in both grades).

For the tops, ``slice_report`` in ``[vars]`` was first pointed at the windowed slice run's
``report.json``. Sign-off did not charge that run to the slices: both top reports came out
without them (``power_mw=17.138`` and ``20.068``), noting that ``tpf_slice is only what
Liberty and power.macro_mw state``. The cause is not confirmed. The windowed slice runs
are partial runs (``--only power``), not whole sign-offs. Those runs are kept as
``tpf_top_eco_report_only`` and ``tpf_top_1ghz_report_only``. The tops were then run again
with ``slice_report`` still pointed at the windowed run and with each slice charged that
run's ``power_mw`` explicitly, ``macro_mw.tpf_slice = 16.5538`` (850 MHz) and ``19.5310``
(1 GHz) under ``[power]``. Their top-level standard-cell power is the same in both runs
(7.092 and 8.213 mW), and ``scripts/power_units.py`` refuses the first ones because their
macro power is less than the SRAMs' and the slices'.

The top's table at 850 MHz, as run (the 1 GHz one differs only in its numbers):

::

    [power]
    from_ns = 2457
    to_ns = 7161
    macro_mw.tpf_slice = 16.5538

These runs are partial (``SIGNOFF PARTIAL``), judge nothing but power, and change no file
of the release. The configuration changes stayed in the clone.

Power figures
-------------

``scripts/power_units.py`` reads a run folder and prints the figures beside the release's
whole-run report, the unit tables and the flop tables below. Standard-cell power is
``power_mw`` less ``macro_power_mw``, and the engine's is the top's plus four times the
slice's.

.. list-table:: Sign-off power figures, 850 MHz (mW)
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - figure
     - slice, window
     - slice, whole run
     - top, window
     - top, whole run
   * - power_mw
     - 16.554
     - 16.196
     - 83.353
     - 81.236
   * - internal
     - 13.248
     - 13.095
     - 9.459
     - 9.130
   * - switching
     - 1.586
     - 1.382
     - 2.210
     - 1.851
   * - leakage
     - 0.520
     - 0.520
     - 0.269
     - 0.269
   * - clock
     - 1.533
     - 1.529
     - 2.017
     - 2.016
   * - sequential
     - 3.363
     - 3.313
     - 3.526
     - 3.420
   * - combinational
     - 0.780
     - 0.481
     - 1.549
     - 0.973
   * - macro
     - 10.878
     - 10.873
     - 76.261
     - 74.827
   * - standard cells (power_mw less macro)
     - 5.676
     - 5.323
     - 7.092
     - 6.409
   * - engine standard cells (top plus four slices)
     -
     -
     - 29.796
     - 27.703

.. list-table:: Sign-off power figures, 1 GHz (mW)
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - figure
     - slice, window
     - slice, whole run
     - top, window
     - top, whole run
   * - power_mw
     - 19.531
     - 19.126
     - 98.192
     - 95.773
   * - internal
     - 15.557
     - 15.388
     - 10.994
     - 10.625
   * - switching
     - 1.852
     - 1.615
     - 2.605
     - 2.177
   * - leakage
     - 0.522
     - 0.522
     - 0.269
     - 0.269
   * - clock
     - 1.803
     - 1.798
     - 2.324
     - 2.324
   * - sequential
     - 3.969
     - 3.909
     - 4.114
     - 3.991
   * - combinational
     - 0.869
     - 0.534
     - 1.775
     - 1.107
   * - macro
     - 12.891
     - 12.885
     - 89.979
     - 88.351
   * - standard cells (power_mw less macro)
     - 6.641
     - 6.241
     - 8.213
     - 7.423
   * - engine standard cells (top plus four slices)
     -
     -
     - 34.776
     - 32.386

In the window the standard cells draw 6.6% (slice) and 10.7% (top) more than over the whole
run, mostly in combinational logic (0.30 mW more in a slice, 0.58 mW at the top), since the
clock tree and the free-running flops cost the same in every cycle. The engine's standard cells draw
29.796 mW at 850 MHz and 34.776 mW at 1 GHz in the window (27.703 and 32.386 mW over the
whole run). The next release's target is therefore at most 23.837 mW at 850 MHz and
27.821 mW at 1 GHz, a cut of 5.959 and 6.955 mW.

Power by unit
-------------

Registers, clock gates and macros keep their hierarchy in the netlist's names, so they are
placed by name prefix (the table ``UNIT_PREFIXES`` in the script). Link buffers
(``tpf_link_buffer`` in the sequencer and the issue stage), drop queues (``tpf_drop_queue``
in the close and index units), walkers, collars and BIST are units of their own wherever
they sit. The rest of the logic is flattened by synthesis and placed by the rules below,
read from the run's ``layout/final.v`` and the Liberty files of its power check:

- The clock tree is every integrated clock gate (Liberty ``clock_gating_integrated_cell``)
  and every buffer or inverter met when clock nets are traced backwards from the clock pins
  (Liberty ``clock : true``) of registers, clock gates and macros, through buffers,
  inverters and the gates' outputs. The SRAMs' own clock buffers are part of it.
- Any other cell is shared among the units of the registers, clock gates and macros that
  its output reaches through logic, evenly at each fan-out. Logic into an SRAM is charged
  to the unit owning the bank (index, record, sequencer), so the collars keep only their
  bypass registers and the logic feeding them alone.
- Where the output reaches a port or a hardened slice instead, that part goes back along
  the inputs to the units that drive the cell.
- 'other' holds the reset synchronizers and the slice's drop count and ``pos_ready``
  register by name, logic that reaches no unit either way (under 2 uW), and the fill,
  tap and decap cells, which draw nothing.

The script stops on a named instance that no prefix places, and checks that units and
macros add up to ``power_mw`` within 0.5%.

.. list-table:: Standard-cell power of the slice by unit, in the window (mW)
   :header-rows: 1
   :widths: 26 12 12 12 14 12 12

   * - unit
     - flops
     - clock gates
     - rest
     - total, 850 MHz
     - % of standard cells
     - total, 1 GHz
   * - page table
     - 0.999
     - 0.000
     - 0.453
     - 1.452
     - 25.6
     - 1.669
   * - replay streams
     - 0.190
     - 0.000
     - 0.100
     - 0.290
     - 5.1
     - 0.334
   * - index
     - 0.359
     - 0.000
     - 0.073
     - 0.432
     - 7.6
     - 0.506
   * - record
     - 0.001
     - 0.000
     - 0.009
     - 0.010
     - 0.2
     - 0.012
   * - close
     - 0.192
     - 0.000
     - 0.005
     - 0.197
     - 3.5
     - 0.234
   * - drop queues
     - 1.163
     - 0.000
     - 0.104
     - 1.268
     - 22.3
     - 1.496
   * - BIST
     - 0.253
     - 0.000
     - 0.003
     - 0.256
     - 4.5
     - 0.303
   * - SRAM collars
     - 0.202
     - 0.000
     - 0.030
     - 0.231
     - 4.1
     - 0.276
   * - clock tree
     - 0.000
     - 0.015
     - 1.518
     - 1.533
     - 27.0
     - 1.803
   * - other
     - 0.004
     - 0.000
     - 0.001
     - 0.006
     - 0.1
     - 0.007
   * - standard cells
     -
     -
     -
     - 5.676
     - 100.0
     - 6.641

.. list-table:: Standard-cell power of the top by unit, in the window (mW)
   :header-rows: 1
   :widths: 26 12 12 12 14 12 12

   * - unit
     - flops
     - clock gates
     - rest
     - total, 850 MHz
     - % of standard cells
     - total, 1 GHz
   * - link buffers
     - 0.820
     - 0.000
     - 0.178
     - 0.998
     - 14.1
     - 1.177
   * - intake
     - 0.220
     - 0.000
     - 0.343
     - 0.563
     - 7.9
     - 0.656
   * - walkers
     - 0.617
     - 0.000
     - 0.149
     - 0.766
     - 10.8
     - 0.897
   * - history sequencer
     - 0.685
     - 0.000
     - 0.371
     - 1.057
     - 14.9
     - 1.205
   * - issue
     - 0.328
     - 0.000
     - 0.436
     - 0.764
     - 10.8
     - 0.880
   * - BIST
     - 0.181
     - 0.000
     - 0.009
     - 0.191
     - 2.7
     - 0.222
   * - SRAM collars
     - 0.080
     - 0.000
     - 0.046
     - 0.127
     - 1.8
     - 0.157
   * - AHB registers
     - 0.134
     - 0.000
     - 0.000
     - 0.134
     - 1.9
     - 0.134
   * - core registers
     - 0.453
     - 0.000
     - 0.016
     - 0.469
     - 6.6
     - 0.552
   * - clock tree
     - 0.000
     - 0.012
     - 2.005
     - 2.017
     - 28.4
     - 2.324
   * - other
     - 0.008
     - 0.000
     - 0.000
     - 0.008
     - 0.1
     - 0.009
   * - standard cells
     -
     -
     -
     - 7.092
     - 100.0
     - 8.213

.. list-table:: Macro power in the window (mW), with Liberty's figure in the SRAM rows and the adders of power.macro_mw
   :header-rows: 1

   * - level
     - macro
     - count
     - each, 850 MHz
     - total, 850 MHz
     - each, 1 GHz
     - total, 1 GHz
   * - slice
     - fakeram7_256x34
     - 2
     - 2.421
     - 4.842
     - 2.824
     - 5.649
   * - slice
     - fakeram_256x64
     - 2
     - 2.418
     - 4.836
     - 2.821
     - 5.642
   * - slice
     - SRAM adders of power.macro_mw
     -
     -
     - 1.200
     -
     - 1.600
   * - slice
     - macro_power_mw
     -
     -
     - 10.878
     -
     - 12.891
   * - top
     - fakeram7_2048x39
     - 2
     - 2.423
     - 4.846
     - 2.827
     - 5.655
   * - top
     - tpf_slice (power.macro_mw, the slice run's power_mw)
     - 4
     - 16.554
     - 66.215
     - 19.531
     - 78.124
   * - top
     - SRAM adders of power.macro_mw
     -
     -
     - 5.200
     -
     - 6.200
   * - top
     - macro_power_mw
     -
     -
     - 76.261
     -
     - 89.979

The clock tree is the largest unit at both levels, and behind it come the units whose
flops run on a free clock all the time: the page table's offset lists, the drop queues,
the sequencer, the link buffers and the walkers. Combinational logic draws 0.8 mW in a
slice and 1.5 mW at the top.

Flops on free and gated clocks
------------------------------

A flop is gated when a clock gate lies on its clock path. The leaf clock column shares each
clock buffer that drives registers among them. A flop on a free clock draws about 1.0 uW of
internal power at 850 MHz (1.2 uW at 1 GHz) whatever it loads, and a gated one 0.03 uW in
the slice. A clock gate draws 0.31 to 0.43 uW.

.. list-table:: Flops on free-running and gated clocks in the window: count, internal power and the leaf clock buffers' power shared among them (mW)
   :header-rows: 1

   * - level
     - unit
     - free flops
     - free internal
     - free leaf clock
     - gated flops
     - gated internal
     - gates
     - gate power
     - free internal, 1 GHz
     - gated internal, 1 GHz
   * - slice
     - page table
     - 974
     - 0.971
     - 0.352
     - 600
     - 0.019
     - 24
     - 0.007
     - 1.143
     - 0.022
   * - slice
     - replay streams
     - 156
     - 0.157
     - 0.057
     - 1224
     - 0.030
     - 24
     - 0.007
     - 0.187
     - 0.036
   * - slice
     - index
     - 327
     - 0.345
     - 0.116
     - 0
     - 0.000
     - 0
     - 0.000
     - 0.408
     - 0.000
   * - slice
     - record
     - 1
     - 0.001
     - 0.000
     - 0
     - 0.000
     - 0
     - 0.000
     - 0.001
     - 0.000
   * - slice
     - close
     - 177
     - 0.187
     - 0.060
     - 0
     - 0.000
     - 0
     - 0.000
     - 0.221
     - 0.000
   * - slice
     - drop queues
     - 1134
     - 1.159
     - 0.398
     - 0
     - 0.000
     - 0
     - 0.000
     - 1.366
     - 0.000
   * - slice
     - BIST
     - 247
     - 0.253
     - 0.087
     - 0
     - 0.000
     - 0
     - 0.000
     - 0.300
     - 0.000
   * - slice
     - SRAM collars
     - 196
     - 0.201
     - 0.072
     - 0
     - 0.000
     - 0
     - 0.000
     - 0.237
     - 0.000
   * - slice
     - other
     - 4
     - 0.004
     - 0.001
     - 0
     - 0.000
     - 0
     - 0.000
     - 0.005
     - 0.000
   * - slice
     - all
     - 3216
     - 3.279
     - 1.145
     - 1824
     - 0.049
     - 48
     - 0.015
     - 3.868
     - 0.057
   * - top
     - link buffers
     - 792
     - 0.811
     - 0.336
     - 0
     - 0.000
     - 0
     - 0.000
     - 0.952
     - 0.000
   * - top
     - intake
     - 192
     - 0.211
     - 0.084
     - 0
     - 0.000
     - 0
     - 0.000
     - 0.248
     - 0.000
   * - top
     - walkers
     - 600
     - 0.609
     - 0.256
     - 0
     - 0.000
     - 0
     - 0.000
     - 0.716
     - 0.000
   * - top
     - history sequencer
     - 648
     - 0.672
     - 0.292
     - 0
     - 0.000
     - 0
     - 0.000
     - 0.789
     - 0.000
   * - top
     - issue
     - 160
     - 0.178
     - 0.074
     - 1320
     - 0.141
     - 33
     - 0.012
     - 0.209
     - 0.165
   * - top
     - BIST
     - 176
     - 0.181
     - 0.071
     - 0
     - 0.000
     - 0
     - 0.000
     - 0.213
     - 0.000
   * - top
     - SRAM collars
     - 78
     - 0.080
     - 0.037
     - 0
     - 0.000
     - 0
     - 0.000
     - 0.094
     - 0.000
   * - top
     - AHB registers
     - 221
     - 0.134
     - 0.046
     - 0
     - 0.000
     - 0
     - 0.000
     - 0.134
     - 0.000
   * - top
     - core registers
     - 432
     - 0.447
     - 0.177
     - 0
     - 0.000
     - 0
     - 0.000
     - 0.525
     - 0.000
   * - top
     - other
     - 9
     - 0.008
     - 0.003
     - 0
     - 0.000
     - 0
     - 0.000
     - 0.009
     - 0.000
   * - top
     - all
     - 3308
     - 3.331
     - 1.374
     - 1320
     - 0.141
     - 33
     - 0.012
     - 3.889
     - 0.165

Register groups
---------------

``scripts/load_share.py`` holds the register groups: each is a name pattern on the
netlist's flops and its enables (one a gate, or a register, of the group). Where the RTL
loads a group in every cycle, a candidate enable gives the cycles in which its new value is
used. The script checks that every signal an enable names is declared where its path leads
in the RTL, writes a probe module bound into the bench that counts each enable at every
rising edge of the group's clock inside the window (hclk for the AHB-Lite registers), and
runs the ``+test=workload`` bench at the grade's period. It counts each group's flops in the
run's final netlist, stops where a group found no flop, where a flop is in two groups,
where the gating it states disagrees with the netlist's clock paths, and where a register
of 16 flops or more is in no group. 127 flops in a slice and 182 at the top are in smaller
registers (valid bits, pointers, state).

::

    python3 scripts/load_share.py --design designs/tpf_slice.json --period-ns 1.176 --from-ns 2435 \
      --to-ns 7139 --sim verilator --slice-run /var/cache/okra-tpf/power12/tpf_slice
    python3 scripts/load_share.py --design build/eco/src/designs/tpf_top.json --period-ns 1.176 \
      --from-ns 2457 --to-ns 7161 --sim verilator --slice-run /var/cache/okra-tpf/power12/tpf_slice \
      --top-run /var/cache/okra-tpf/power12/tpf_top_eco
    python3 scripts/load_share.py --design build/1ghz/eco/src/designs/tpf_top_1ghz.json --period-ns 1.0 \
      --from-ns 2096 --to-ns 6096 --sim verilator --slice-run /var/cache/okra-tpf/power12/tpf_slice_1ghz \
      --top-run /var/cache/okra-tpf/power12/tpf_top_1ghz

We ran the bench in sign-off's own simulator with its seed, because that is the stimulus
sign-off measured power on: the bench's counters equal those of the power check's
activity run (``accepted 4001 trained 3871 opened 951 triggers 427 fine 1706 issued 1265
duplicates 1115 drops 205 feedback 1137``) in all four runs, and the slice bench and the
top's patched bench give the same shares. The team's simulator (``SIM``, the script's
default) draws another random stream (``opened 895``), and its gate shares differ by up to
6.9 points on slice 0 (feedback queue 26.4% against 19.5%). The shares are the same in both
grades, since the bench counts in cycles.

The table gives slice 0, whose activity the slice's power comes from, and the four
slices' mean share is within 3 points of it. Load share is the share of the window's
cycles in which the group's own enable is high (100 for a group that loads in every
cycle), and gate share is that of the enable a clock gate would take. The gain is the
flops' internal power times the share of cycles the gate stays shut, less the gates' own
power. Already gated groups have no gain.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - group
     - flops
     - gated
     - load share (%)
     - gate share (%)
     - internal, 850 MHz (mW)
     - gain, 850 MHz (mW)
     - gain, 1 GHz (mW)
   * - slice
     - page table
     - input register
     - 67
     - no
     - 100.0
     - 23.2
     - 0.0761
     - 0.0582
     - 0.0686
   * - slice
     - page table
     - position input register
     - 20
     - no
     - 100.0
     - 5.3
     - 0.0199
     - 0.0186
     - 0.0219
   * - slice
     - page table
     - reservation count copy
     - 16
     - no
     - 100.0
     - 23.7
     - 0.0161
     - 0.0119
     - 0.0141
   * - slice
     - page table
     - entry pages
     - 408
     - yes
     - 0.4
     - 0.4
     - 0.0151
     -
     -
   * - slice
     - page table
     - entry positions
     - 192
     - yes
     - 0.4
     - 0.4
     - 0.0034
     -
     -
   * - slice
     - page table
     - entry offsets
     - 720
     - no
     - 1.6
     - 1.6
     - 0.7091
     - 0.6942
     - 0.8165
   * - slice
     - page table
     - entry counts
     - 48
     - no
     - 1.6
     - 1.6
     - 0.0466
     - 0.0421
     - 0.0495
   * - slice
     - page table
     - entry ages
     - 48
     - no
     - 7.2
     - 7.2
     - 0.0466
     - 0.0395
     - 0.0465
   * - slice
     - drop queues
     - close buffer
     - 216
     - no
     - 6.2
     - 9.9
     - 0.2236
     - 0.2012
     - 0.2397
   * - slice
     - drop queues
     - close update queue
     - 408
     - no
     - 6.2
     - 11.1
     - 0.4224
     - 0.3751
     - 0.4411
   * - slice
     - close
     - compare registers
     - 76
     - no
     - 100.0
     - 5.0
     - 0.0803
     - 0.0760
     - 0.0894
   * - slice
     - close
     - write registers
     - 99
     - no
     - 100.0
     - 5.0
     - 0.1050
     - 0.0994
     - 0.1169
   * - slice
     - index
     - feedback input register
     - 28
     - no
     - 100.0
     - 6.3
     - 0.0287
     - 0.0266
     - 0.0313
   * - slice
     - drop queues
     - coarse queue
     - 132
     - no
     - 0.7
     - 1.0
     - 0.1359
     - 0.1342
     - 0.1578
   * - slice
     - drop queues
     - fine queue
     - 248
     - no
     - 5.1
     - 10.0
     - 0.2481
     - 0.2229
     - 0.2623
   * - slice
     - drop queues
     - feedback queue
     - 112
     - no
     - 7.4
     - 19.5
     - 0.1101
     - 0.0884
     - 0.1039
   * - slice
     - index
     - operands, cycle A
     - 68
     - no
     - 100.0
     - 26.0
     - 0.0738
     - 0.0543
     - 0.0639
   * - slice
     - index
     - read words, cycle A+1
     - 124
     - no
     - 100.0
     - 26.0
     - 0.1312
     - 0.0968
     - 0.1139
   * - slice
     - index
     - replay load, cycle A+2
     - 43
     - no
     - 100.0
     - 5.5
     - 0.0465
     - 0.0436
     - 0.0513
   * - slice
     - index
     - trigger flop
     - 46
     - no
     - 2.6
     - 2.6
     - 0.0452
     - 0.0437
     - 0.0537
   * - slice
     - SRAM collars
     - bypass registers
     - 196
     - no
     - 0.0
     - 0.0
     - 0.2015
     - 0.2002
     - 0.2355
   * - slice
     - replay streams
     - slot page, confidence and depth
     - 456
     - yes
     - 0.4
     - 0.4
     - 0.0192
     -
     -
   * - slice
     - replay streams
     - slot offset lists
     - 768
     - yes
     - 1.1
     - 1.1
     - 0.0111
     -
     -
   * - slice
     - replay streams
     - output buffer
     - 132
     - no
     - 100.0
     - 23.3
     - 0.1326
     - 0.1014
     - 0.1212
   * - slice
     - BIST
     - engines
     - 242
     - no
     - 100.0
     - 0.0
     - 0.2481
     - 0.2468
     - 0.2923
   * - top
     - intake
     - observation port register
     - 48
     - no
     - 100.0
     - 100.0
     - 0.0567
     - -0.0003
     - -0.0004
   * - top
     - intake
     - observation link flop
     - 67
     - no
     - 96.7
     - 96.7
     - 0.0743
     - 0.0021
     - 0.0024
   * - top
     - intake
     - feedback port register
     - 36
     - no
     - 100.0
     - 28.4
     - 0.0370
     - 0.0261
     - 0.0307
   * - top
     - intake
     - feedback link flop
     - 28
     - no
     - 28.4
     - 28.4
     - 0.0287
     - 0.0202
     - 0.0238
   * - top
     - history sequencer
     - open entries
     - 16
     - no
     - 100.0
     - 23.7
     - 0.0156
     - 0.0116
     - 0.0136
   * - top
     - history sequencer
     - position registers
     - 80
     - no
     - 100.0
     - 23.7
     - 0.0799
     - 0.0606
     - 0.0713
   * - top
     - history sequencer
     - reservation count
     - 16
     - no
     - 100.0
     - 23.7
     - 0.0161
     - 0.0119
     - 0.0142
   * - top
     - history sequencer
     - trigger registers
     - 184
     - no
     - 2.7
     - 2.7
     - 0.1812
     - 0.1749
     - 0.2054
   * - top
     - history sequencer
     - fine lookup flops
     - 248
     - no
     - 100.0
     - 10.6
     - 0.2669
     - 0.2372
     - 0.2785
   * - top
     - history sequencer
     - check page
     - 34
     - no
     - 100.0
     - 10.6
     - 0.0343
     - 0.0303
     - 0.0356
   * - top
     - link buffers
     - close buffers, head
     - 208
     - no
     - 100.0
     - 5.6
     - 0.2222
     - 0.2082
     - 0.2445
   * - top
     - link buffers
     - close buffers, tail
     - 208
     - no
     - 5.6
     - 5.6
     - 0.2061
     - 0.1930
     - 0.2266
   * - top
     - walkers
     - walker state
     - 600
     - no
     - 100.0
     - 10.8
     - 0.6093
     - 0.5394
     - 0.6333
   * - top
     - SRAM collars
     - ring bypass registers
     - 78
     - no
     - 0.0
     - 0.0
     - 0.0803
     - 0.0796
     - 0.0935
   * - top
     - link buffers
     - replay input buffers, head
     - 176
     - no
     - 73.9
     - 14.7
     - 0.1790
     - 0.1513
     - 0.1777
   * - top
     - link buffers
     - replay input buffers, tail
     - 176
     - no
     - 14.7
     - 14.7
     - 0.1768
     - 0.1494
     - 0.1755
   * - top
     - issue
     - duplicate filter lines
     - 1320
     - yes
     - 3.0
     - 3.0
     - 0.1406
     -
     -
   * - top
     - issue
     - filter staging pointer
     - 33
     - no
     - 31.2
     - 31.2
     - 0.0343
     - 0.0233
     - 0.0274
   * - top
     - issue
     - filter valid bits
     - 33
     - no
     - 100.0
     - 0.8
     - 0.0326
     - 0.0320
     - 0.0376
   * - top
     - issue
     - prefetch register
     - 44
     - no
     - 100.0
     - 31.2
     - 0.0517
     - 0.0352
     - 0.0413
   * - top
     - issue
     - spare register
     - 44
     - no
     - 100.0
     - 0.0
     - 0.0516
     - 0.0513
     - 0.0602
   * - top
     - core registers
     - event counters
     - 288
     - no
     - 100.0
     - 39.8
     - 0.2966
     - 0.1753
     - 0.2060
   * - top
     - core registers
     - event registers
     - 17
     - no
     - 100.0
     - 100.0
     - 0.0194
     - -0.0004
     - -0.0004
   * - top
     - core registers
     - configuration copy
     - 71
     - no
     - 0.0
     - 0.0
     - 0.0732
     - 0.0728
     - 0.0856
   * - top
     - core registers
     - access read data
     - 32
     - no
     - 0.0
     - 0.0
     - 0.0330
     - 0.0326
     - 0.0383
   * - top
     - AHB registers
     - configuration transfer
     - 71
     - no
     - 0.0
     - 0.0
     - 0.0430
     - 0.0426
     - 0.0426
   * - top
     - AHB registers
     - configuration registers
     - 71
     - no
     - 0.0
     - 0.0
     - 0.0430
     - 0.0426
     - 0.0426
   * - top
     - AHB registers
     - read data
     - 32
     - no
     - 0.0
     - 0.0
     - 0.0193
     - 0.0190
     - 0.0189
   * - top
     - AHB registers
     - address phase
     - 17
     - no
     - 0.0
     - 0.0
     - 0.0103
     - 0.0099
     - 0.0099
   * - top
     - BIST
     - ring engines
     - 148
     - no
     - 100.0
     - 0.0
     - 0.1522
     - 0.1515
     - 0.1779
   * - top
     - BIST
     - controller
     - 22
     - no
     - 100.0
     - 0.0
     - 0.0227
     - 0.0223
     - 0.0262

The already gated groups show what gating does: the page table's 600 page and position
flops draw 19 uW together, where its 720 offset flops, which load in 1.6% of cycles, draw
709 uW. The test logic (collar bypass registers and BIST engines) never loads in the window
and still draws 0.45 mW a slice. At the top, the walkers, the sequencer's fine lookup flops
and the link buffers' heads load in every cycle by design, so that a late start or grant
reaches only a valid bit, and are used in 5 to 15% of cycles.

Plan
----

Each item gates the groups named in ``PLAN`` in ``scripts/load_share.py``. The clock tree
row is the leaf clock power that the other items idle (the last column, the leaf buffers'
power shared to the gated flops times the share of cycles they stay shut). It comes only
with those items, and the trunk is left as it is.

.. list-table:: Gating plan, largest first: gain per slice, at the top and for the engine (mW)
   :header-rows: 1

   * - item
     - unit
     - slice, 850 MHz
     - top, 850 MHz
     - engine, 850 MHz
     - of it leaf clock
     - slice, 1 GHz
     - top, 1 GHz
     - engine, 1 GHz
   * - clock tree: leaf buffers idled by the gates above
     - clock tree
     - 1.010
     - 1.090
     - 5.131
     -
     - 1.200
     - 1.242
     - 6.043
   * - gate each drop queue while it is empty and not pushed
     - drop queues
     - 1.022
     - 0.000
     - 4.087
     - 1.405
     - 1.205
     - 0.000
     - 4.819
   * - gate the page table's offsets, counts and ages, one gate an entry
     - page table
     - 0.776
     - 0.000
     - 3.104
     - 1.143
     - 0.913
     - 0.000
     - 3.650
   * - gate the slice's pipeline and port registers on their valid bits
     - page table, close, index, replay streams
     - 0.630
     - 0.000
     - 2.522
     - 0.864
     - 0.746
     - 0.000
     - 2.985
   * - hold test logic still: BIST engines and controller gated on busy
     - BIST
     - 0.247
     - 0.174
     - 1.161
     - 0.411
     - 0.292
     - 0.204
     - 1.373
   * - hold test logic still: collar bypass registers gated on test_mode
     - SRAM collars
     - 0.200
     - 0.080
     - 0.880
     - 0.323
     - 0.235
     - 0.093
     - 1.035
   * - gate the top's link buffers on a beat
     - link buffers
     - 0.000
     - 0.702
     - 0.702
     - 0.293
     - 0.000
     - 0.824
     - 0.824
   * - gate the walkers on busy
     - walkers
     - 0.000
     - 0.539
     - 0.539
     - 0.228
     - 0.000
     - 0.633
     - 0.633
   * - gate the sequencer's trigger, fine lookup and position registers
     - history sequencer
     - 0.000
     - 0.527
     - 0.527
     - 0.232
     - 0.000
     - 0.618
     - 0.618
   * - gate the counters and the configuration, access and AHB-Lite registers
     - core registers, AHB registers
     - 0.000
     - 0.395
     - 0.395
     - 0.153
     - 0.000
     - 0.444
     - 0.444
   * - gate the intake and issue registers
     - intake, issue
     - 0.000
     - 0.188
     - 0.188
     - 0.078
     - 0.000
     - 0.221
     - 0.221
   * - all items
     -
     - 3.886
     - 3.694
     - 19.237
     -
     - 4.591
     - 4.281
     - 22.646

The target cut is 5.959 mW at 850 MHz and 6.955 mW at 1 GHz. Gating the drop queues and the
page table's offset lists alone gives 7.191 and 8.469 mW of flop power (9.739 and
11.498 mW with their leaf clock), 33% of the engine's standard cells in both grades. We
propose these two first, and the test logic (1.161 and 0.880 mW at 850 MHz) next, since
its enables are static or registered.

- The offset lists' gates take ``opened[e]``, which already enables the page gates, or an
  entry's append from the same compare. The queue gates take a push or a held entry. A push
  into the coarse and fine queues comes late in its cycle (the page compare, the slice's
  pins), so those gates must be timed too.
- The slice's pipeline registers, the walkers and the link buffers load in every cycle so
  that a late start, grant or ready reaches only a valid bit. Gating them puts that signal
  on a gate enable, which must be timed first.
- Every gain here is an estimate from the release's netlist: the gates' enables, the clock
  tree rebuilt around them and hold repair are not yet synthesized or timed, and the
  enable multiplexers that a gate makes redundant are not counted.

Raw outputs
-----------

The tables as the scripts printed them, with their commands, are in
``/var/cache/okra-tpf/power12/tables/``, beside the run folders and
``make_tables.sh``. The team simulator's runs are the ``*_team_sim.rst`` files.

Not measured or failed
----------------------

- The tops' first runs did not charge the windowed slice report to the slices, as above.
  The figures here come from the second runs, with ``macro_mw.tpf_slice``.
- Glitch power is left out (the activity comes from a run without cell delays), and the
  SRAMs' power is Liberty's typical figure plus the stated adders, so both are estimates.
- No gate was built: the plan's gains are estimates from the release netlist, as listed.
- The bad case ``tests/cases/power_units_missing/`` (a run folder with only a report)
  makes ``power_units.py`` exit 1 with
  ``no tests/cases/power_units_missing/power/instances.tsv``.
  ``load_share.py`` was seen to fail on a copy of the RTL in which ``append`` of
  ``tpf_page_table`` was renamed (``slice group 'entry offsets', enable
  u_page_table.append[0]: no signal append in tpf_page_table``). That case is not kept under
  ``tests/cases/``.
