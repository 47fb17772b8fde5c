# Okra-TPF

Okra-TPF is a temporal-correlation prefetch engine for one memory channel's cache, in ASAP7.
It records the order in which 4 KB pages miss and the order of the first-touched lines within
each page, and replays both ahead of demand as prefetch requests. The top level `tpf_top`
holds the intake, the history sequencer with its two 2048x39 ring banks, and the issue
stage. Four copies of one hardened partition, `tpf_slice`, hold the open pages, the two-way
index, the offset records and the replay streams, each with four SRAMs.

One RTL (`rtl/`) and one testbench (`tb/`) give two speed grades in an L-shaped outline,
850 MHz and 1 GHz, and a rectangular derivative of the 850 MHz grade, `tpf_top_rect`, for a
slot of 350.000 x 228.560 um. Release 1.5 keeps the RTL, constraints, flows and layouts of
release 1.4 and adds to the testbench: directed tests of the specification's cases that had
none (review rows E4 to E6), a clock-domain crossing matrix under every reset, and a test for every mutant that
survived sign-off's draw. Release 1.5 is commit 963114c: one `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of it gave `SIGNOFF PASS` at all five levels
(`tpf_slice`, `tpf_top`, `tpf_slice_1ghz`, `tpf_top_1ghz`, `tpf_top_rect`), every hand-off
view equal to its record, and every own check passed with its bad case but three cases
that show the RTL against the specification, which stay open in `signoff/pending` (see
Open). One of these, `close_contention`, failed in that run on a bench patch that no longer
applied. Mended at 8e90a8c, it was run again with the L lanes' later steps on the same
build at a600174, where it fails on its own fault (`runs/release_1v5.rst`).

<img src="runs/tpf_top_floorplan.png" alt="Top floorplan" width="480">

*The routed 850 MHz top with its macros named (run: make signoff --release at a72a943,
whose layout releases 1.4 and 1.5 repeat): slices 0 and 1 on the west edge, the two ring
banks in the top column, slices 2 and 3 in the southeast quarter, and the notch.*

## Targets of release 1.5

Layout figures are release 1.3's for both L grades and release 1.4's for the rectangle,
since the release run rebuilt every layout and each hand-off view equals its record.
Function figures are from the release run at 963114c (`runs/release_1v5.rst`).

| target | limit | 850 MHz, L | 1 GHz, L | 850 MHz, rectangle | run |
|---|---|---|---|---|---|
| sign-off, slice and top | SIGNOFF PASS | PASS (`tpf_slice`, `tpf_top`) | PASS (`tpf_slice_1ghz`, `tpf_top_1ghz`) | PASS (`tpf_slice`, `tpf_top_rect`) | `signoff run` whole on each level |
| outline | L: 462.118 x 228.560 um box; rectangle: within 350.000 x 228.560 um | L, 105,622 um2 box | L, 105,622 um2 box | 347.412 x 228.560 um, 79,404 um2 | sign-off's goals |
| `clk_core` period in func and bist | | 1.176 ns | 1.000 ns | 1.176 ns | sign-off sdc |
| placed cells, slice / top / engine | about 111,000 for the engine | 22,089 / 28,033 / 116,389 | 22,501 / 29,466 / 119,470 | 22,089 / 25,966 / 114,322 | sign-off placement |
| setup at SS, slice / top | >= 0 | +135.5 / +79.7 ps | +79.9 / +27.5 ps | +135.5 / +96.9 ps | sign-off slack |
| hold at FF, slice / top | >= 0 | +10.6 / +9.3 ps | +10.1 / +9.7 ps | +10.6 / +6.0 ps | sign-off slack |
| flat timing, both levels, 4 modes, SS and FF | >= 0 | setup +79.7, hold +6.5 ps | setup +7.5, hold +9.7 ps | setup +96.8, hold +6.0 ps | `make flat-timing` |
| `scan_en` insertion at SS | <= 1.0 ns | 496.7 ps, 10 cells | 621.0 ps, 15 cells | 516.8 ps, 11 cells | `make flat-timing` |
| SRAM path setup slack, slice / top | >= 60 ps | 142.6 / 84.4 ps | 167.0 / 97.3 ps | 142.6 / 140.1 ps | targets |
| IR drop, slice share / top share | <= 0.6% / <= 1.4% | 0.308% / 0.671% | 0.436% / 0.792% | 0.308% / 0.616% | sign-off ir |
| power at TT, workload window, slice / top | top: 69.2 mW (850 MHz), 82.0 mW (1 GHz) | 13.63 / 69.08 mW | 16.09 / 81.88 mW | 13.63 / 68.83 mW | sign-off power |
| standard-cell power of the engine | 20% below release 1.2 | 15.53 mW, 47.9% below | 18.46 mW, 46.9% below | 15.27 mW, 48.7% below | `make power-target` |
| SLVT share, slice / top | <= 25% | 0% / 0% | 0% / 0% | 0% / 0% | targets |
| channels between partitions | <= 12 um | 10.0 um | 10.0 um | 9.96 um | targets |
| hand-off views against their record | SHA-1 equal | 19 of 19 equal release 1.3's, top LEF release 1.1's | 19 of 19 equal release 1.3's, top LEF release 1.1's | 19 of 19 equal release 1.4's | `make handoff-check` |
| scan chains | 12 a level, <= 500 flops | 60, longest 420 | 60, longest 420 | 60, longest 420 | `make scan-shift-top` |
| observations accepted per 1,000 cycles / first prefetch | >= 1000 / <= 14 cycles | 1000 / 14 | 1000 / 14 | as 850 MHz (same RTL) | sign-off bench `workload`, `latency` |
| BIST cycles, all 18 SRAMs | <= 25,000 | 20,502 | 20,502 | 20,502 | sign-off bench, `make bist-netlist` |
| directed tests E4 to E6, each crossing under each reset | pass in sign-off's bench | pass (`release`, `ahb`, `resets`) | pass | as 850 MHz | sign-off bench, gatesim |
| directed bad cases | each rejected | 3 of 3 | 3 of 3 | | `make directed-cases` |
| walk budget read when the walker starts (review row V3) | pass | fails, pending | fails, pending | | `make directed-open` |
| crossing matrix, RTL / assembled final netlist | every case as specified | 520 cases; all as specified but 30 on the listed miss C3, on both | 543 cases, all as specified, on both | netlist 520 cases, 30 on C3 | `make crossing-matrix`, `make crossing-matrix-netlist` |
| held write after both resets in one transfer (review row C3) | pass | fails, pending | passes at the seeds run | | `make crossing-held-write` |
| no ring write dropped under ring bank contention (review row V4) | pass | fails, pending | fails, pending | | `make close-contention` |
| every port as in release 1.2 and as release 1.5's record | equal transcripts | 12 runs, top and slice links | 12 runs, top and slice links | as 850 MHz (same RTL) | `make port-transcripts` |
| no output, register read or gated register unknown after reset | four-state simulation | pass | pass | as 850 MHz | `make xcheck` |
| coverage, lines and branches | >= 90% | slice 100% / 99.7%, top 100% / 99.8% | the same | top 100% / 99.8% | sign-off coverage |
| mutants, all and control | 26 of 30, 14 of 20 | slice 29, 16; top 28, 18 | the same | top 28, 18 | sign-off mutants |
| survivors of sign-off's draw killed by a project test | every one | 9 of 9 (slice 8, 97, 98, 107, 110; top 5, 12, 90, 105); the feedback queue pair of 1.4 now falls to the bench | as 850 MHz | as 850 MHz | `make mutant-kills` |

SRAM timing, power and drop rest on the macros' typical-only views and are estimates.
Earlier releases' targets are in their records under `runs/`.

## Test command

    make ci

CI runs it through `.ci/run` on a clean checkout: sign-off's lock, design, bench, coverage
and mutant checks on the 850 MHz top, sign-off's bench of both 1 GHz levels, the slices
through global placement with their gates and equivalence proof, the early checks of every
level, the crossing matrix of both grades, the directed bad cases of both grades and the
mutant kills, each lane at a pinned thread count. It took 1,042 s (17.4 minutes) on a clean checkout of
65c08cb with an empty `HOME` and nothing beside it, within its 20 minutes.

## Sign-off command

    make signoff SIGNOFF_FLAGS=--release

It rebuilds both grades and the rectangle from synthesis to GDS side by side, signs off
every level, runs the project's own checks on the sign-off netlists and the hand-off views,
and ends with each lane's verdict. A lane with a failing own check that has a row in
`signoff/pending` ends open. Building, the other targets and the earlier releases are in
`doc/building.rst`. The release run took 2 h 30 min (`runs/release_1v5.rst`).

## Open

- Three cases show the RTL against the specification and stay open in `signoff/pending`,
  since release 1.5 leaves the RTL as it is: a slice's close buffer drops a ring write
  when three slices' closes contend for one ring bank (review row V4); a walker reads
  `WALK_BUDGET` at every page rather than once when it starts (V3); and a `CTRL` write held
  from the first `hclk` cycle after both resets goes in a second transfer when the slave
  sees the core reset end one edge after its own (C3, 30 of 40 cases at 850 MHz, none at the
  1 GHz grade's seeds). No port of the bench shows V4 or C3.
- Nine of the eleven survivors of sign-off's draw are killed only by checks bound into the
  design (`make mutant-kills`), so sign-off's own figures still count them. Two of those
  checks preset a state (the trained counter near bit 29, a coarse lookup queued in
  reset), slice mutant 110 is reached only through test-mode traffic, and the walker gate
  rule is a count over the run. Only the BIST and walker gates are judged.
- The crossing matrix on the netlists uses zero-delay cell models, so it checks function
  across the crossings, not their timing. Each reset falls at one random point of its cycle.
- The rectangle's hold at FF is its thinnest figure (+6.0 ps at sign-off and in flat
  timing), and its layout was tried once.
- `scan_en` must change at the test clocks' falling edge: launched at the rising edge it
  misses hold by 134.8 ps at FF into the `hclk` chain (850 MHz flat timing; not measured in
  the rectangle).
- Hold at FF is thin in both L grades (+9.3 to +10.6 ps at sign-off, +6.5 ps in flat timing
  at 850 MHz), and the 1 GHz grade's flat setup is +7.5 ps.
- The top's drop is met only with a 50 um bump array. SRAM figures rest on typical-only
  views, DRC runs on sign-off's sampled windows, the SPEFs of all corners are equal, and the
  top's Liberty leaves out `-through` and `-to` exceptions. The SRAMs are empty cells by
  name in the GDS, since the kit has no layout for them.
- The core's copy of `CTRL` still resets to 0x7; the specification leaves it open, since no
  port shows it.

## Tools

The project needs the machine's `signoff` command (sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Verilator, KLayout and Yosys with
`read_slang`. Synthesis, the router, the simulator and the equivalence checker are reached
through the make variables in `tools/tools.mk`; `tools/README.rst` gives their versions and
which one runs each step.

## Documents

| document | content |
|---|---|
| `doc/plan.rst` | the specification: units, pipeline, memories, floorplan, outlines, clocking, power, test, speed grades |
| `doc/interface.rst` | ports, links, registers and the outcome wherever requests meet |
| `doc/verification.rst` | the testbench, the directed tests, the crossing matrix, the mutant checks and the project's checks |
| `doc/design_review.rst` | the review findings with their fixes and tests |
| `doc/integration.rst` | notes for chip integration, and how to choose a grade and an outline |
| `doc/building.rst` | building, CI, sign-off and the make targets |
| `runs/` | the run table and a record of each run that decided something |
