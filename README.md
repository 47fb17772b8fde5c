# Okra-TPF

Okra-TPF is a temporal-correlation prefetch engine for one memory channel's cache, in ASAP7.
It records the order in which 4 KB pages miss and the order of the first-touched lines within
each page, and replays both ahead of demand as prefetch requests. The top level `tpf_top`
holds the intake, the history sequencer with its two 2048x39 ring banks, and the issue
stage. Four copies of one hardened partition, `tpf_slice`, hold the open pages, the two-way
index, the offset records and the replay streams, each with four SRAMs.

One RTL (`rtl/`) and one testbench (`tb/`) give two speed grades in an L-shaped outline,
850 MHz and 1 GHz, and a rectangular derivative of the 850 MHz grade, `tpf_top_rect`, for a
slot of 350.000 x 228.560 um. Release 1.7 mends the forced close of a page that its touches
keep open in a slice that evicts in every other cycle (review row M1): a slice now decides a
forced close while its close buffer holds only an eviction's close that leaves in that
cycle, so the page is closed by force before its ring write could be skipped. Every level is
laid out and signed off again under the same limits, and the slice's clock tree takes
smaller leaf buffers so that the tops stay within their power goals.

Release 1.7 is commit b98b10c. One `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of
it gave `SIGNOFF PASS` at all five levels (`tpf_slice`, `tpf_top`, `tpf_slice_1ghz`,
`tpf_top_1ghz`, `tpf_top_rect`), and every own check passed but one listed miss: the
mixed-bank pile of forced closes (`close_ring_pile_mixed`, review row V8), which ends both L
lanes open under its rows in `signoff/pending` and fails on release 1.6's RTL as well. The
rectangle's lane passed whole. Every hand-off view equals release 1.7's record
(`runs/release_1v7.rst`).

<img src="runs/release_1v7_top_routed.png" alt="Routed 850 MHz top" width="480">

*The routed 850 MHz top with its macros named (run: release 1.7's `make signoff` at b98b10c):
slices 0 and 1 on the west edge, the two ring banks in the top column, slices 2 and 3 in the
southeast quarter, and the notch.*

## Targets of release 1.7

Figures are from the release run (`runs/release_1v7.rst`).

| target | limit | 850 MHz, L | 1 GHz, L | 850 MHz, rectangle | run |
|---|---|---|---|---|---|
| sign-off, slice and top | SIGNOFF PASS | PASS (`tpf_slice`, `tpf_top`) | PASS (`tpf_slice_1ghz`, `tpf_top_1ghz`) | PASS (`tpf_slice`, `tpf_top_rect`) | `signoff run` whole on each level |
| outline | L: 462.118 x 228.560 um box; rectangle: within 350.000 x 228.560 um | L, 105,622 um2 box | L, 105,622 um2 box | 347.412 x 228.560 um, 79,404 um2 | sign-off's goals |
| `clk_core` period in func and bist | | 1.176 ns | 1.000 ns | 1.176 ns | sign-off sdc |
| placed cells, slice / top / engine | about 111,000 for the engine | 22,383 / 29,068 / 118,600 | 22,629 / 29,642 / 120,158 | 22,383 / 28,428 / 117,960 | sign-off placement |
| setup at SS, slice / top | >= 0 | +147.3 / +76.3 ps | +40.5 / +41.5 ps | +147.3 / +78.8 ps | sign-off slack |
| hold at FF, slice / top | >= 0 | +10.4 / +8.9 ps | +7.5 / +10.2 ps | +10.4 / +1.4 ps | sign-off slack |
| flat timing, both levels, 4 modes, SS and FF | >= 0 | setup +76.3, hold +8.8 ps | setup +28.3, hold +9.6 ps | setup +78.7, hold +1.4 ps | `make flat-timing` |
| `scan_en` insertion at SS | <= 1.0 ns | 592.4 ps, 10 cells | 616.8 ps, 13 cells | 574.9 ps, 10 cells | `make flat-timing` |
| SRAM path setup slack, slice / top | >= 60 ps | 161.6 / 100.9 ps | 154.9 / 128.5 ps | 161.6 / 155.5 ps | targets |
| IR drop, slice share / top share | <= 0.6% / <= 1.4% | 0.415% / 0.663% | 0.470% / 0.790% | 0.415% / 0.609% | sign-off ir |
| power at TT, workload window, slice / top | top: 69.2 mW (850 MHz), 82.0 mW (1 GHz) | 13.46 / 68.74 mW | 16.04 / 81.96 mW | 13.46 / 68.59 mW | sign-off power |
| standard-cell power of the engine | 20% below release 1.2 | 15.18 mW, 49.0% below | 18.54 mW, 46.7% below | 15.02 mW, 49.6% below | `make power-target` |
| SLVT share, slice / top | <= 25% | 0% / 0% | 0% / 0% | 0% / 0% | targets |
| channels between partitions | <= 12 um | 10.0 um | 10.0 um | 9.96 um | targets |
| hand-off views against their record | SHA-1 equal | 19 of 19 equal release 1.7's, top LEF release 1.1's | 19 of 19 equal release 1.7's, top LEF release 1.1's | 19 of 19 equal release 1.7's | `make handoff-check` |
| scan chains | 12 a level, <= 500 flops | 60, longest 424 | 60, longest 424 | 60, longest 424 | `make scan-shift-top` |
| observations accepted per 1,000 cycles / first prefetch | >= 1000 / <= 14 cycles | 1000 / 14 | 1000 / 14 | as 850 MHz (same RTL) | sign-off bench `workload`, `latency` |
| BIST cycles, all 18 SRAMs | <= 25,000 | 20,502 | 20,502 | 20,502 | sign-off bench, `make bist-netlist` |
| a page kept open by touches in a busy slice closed by force (M1) | from 3,840 to 4,095 behind the count, opened again at its next touch | 3,844 and 3,841 behind | the same | as 850 MHz | `make close-ring` (`hot_sixth`, `hot_second`) |
| every close written to its ring slot (V4) | stride, three-slice, one-bank pile and random workloads | pass, last close of a pile 3,969 behind at most | pass | | `make close-ring` |
| forced closes of a pile on alternating banks (V8) | reach the sequencer less than 4,096 behind | two skipped, 4,136 behind (listed miss) | the same | | `make close-ring-pile_mixed` |
| `pf_valid` low whenever `rst_core_n` is low, no beat handed over | every run, and a beat held at the assertion and at power-up | pass | pass | as 850 MHz | sign-off bench, `make pf-reset` |
| walk budget read when the walker starts (V3) | the apply edge swept over a running walk | pass | pass | | `make walk-budget` |
| `REPLAY_STREAMS` reaches the slices (V5) | top elaborated at 4 and 12 | pass | pass | | `make replay-streams` |
| no asynchronously asserted reset used as data but where listed (V6) | synthesized top and slice | pass | pass | pass | `make reset-data`, `make reset-split` |
| directed tests E4 to E6, each crossing under each reset | pass in sign-off's bench | pass (`release`, `ahb`, `resets`) | pass | as 850 MHz | sign-off bench, gatesim |
| crossing matrix, RTL / assembled final netlist | every case as specified | 520 cases, all as specified, on both | 543 cases, all as specified, on both | netlist 520 cases | `make crossing-matrix`, `make crossing-matrix-netlist` |
| held write after both resets (C3) | one transfer or the two that the specification gives, before `obs_ready` rises | pass | pass | | `make crossing-held-write` |
| every port as in release 1.2 where no mend changes it, and as release 1.6's record | equal transcripts | 12 runs, top and slice links | 12 runs, top and slice links | as 850 MHz (same RTL) | `make port-transcripts` |
| no output, register read or gated register unknown after reset | four-state simulation | pass | pass | as 850 MHz | `make xcheck` |
| coverage, lines and branches | >= 90% | slice 100% / 99.7%, top 100% / 99.8% | the same | top 100% / 99.8% | sign-off coverage |
| mutants, all and control | 26 of 30, 14 of 20 | slice 30, 16; top 27, 18 | the same | top 27, 18 | sign-off mutants |
| survivors of sign-off's draw killed by a project test | every one | 9 of 9 (slice 97, 98, 107, 110; top 5, 9, 13, 90, 106) | as 850 MHz | as 850 MHz | `make mutant-kills` |

SRAM timing, power and drop rest on the macros' typical-only views and are estimates.
Earlier releases' targets are in their records under `runs/`.

## Test command

    make ci

CI runs it through `.ci/run` on a clean checkout: sign-off's lock, design, bench, coverage
and mutant checks on the 850 MHz top, sign-off's bench of both 1 GHz levels, the slices
through global placement with their gates and equivalence proof, the early checks of every
level, the crossing matrix and the held write of both grades, the directed bad cases and
the mutant kills, the release 1.6 tests and the close ring workloads of both grades and
the reset-as-data check, each lane at a pinned thread count. It took 835 s (13.9 minutes) on
a clean checkout of a85cb44 with an empty `HOME` and nothing beside it, within its 20
minutes.

## Sign-off command

    make signoff SIGNOFF_FLAGS=--release

It rebuilds both grades and the rectangle from synthesis to GDS side by side, signs off
every level, runs the project's own checks on the sign-off netlists and the hand-off views,
and ends with each lane's verdict. A lane with a failing own check that has a row in
`signoff/pending` ends open. Building, the other targets and the earlier releases are in
`doc/building.rst`. The release run took 2 h 4 min (`runs/release_1v7.rst`).

Release 1.7's layouts are built by the flow from the RTL and need no ECO. The project's only
ECO, release 1.1's change of the `CTRL` reset value on release 1.0's routed top, was folded
into the RTL for release 1.2 (0d1a8d7); its scripts and patches run at commit bb513fb
(`runs/eco_top.rst`).

## Open

- Twelve stale pages of one slice on alternating ring banks, closed by force one after
  another while the other slices' evictions hold each close's bank, bring the last closes
  to the sequencer 4,123 and 4,136 behind the count, and the ring skips them
  (`make close-ring-pile_mixed`, review row V8, `signoff/pending`). Release 1.6's RTL does
  the same. A bound needs forced closes of one slice to wait side by side at the sequencer,
  or a slice that knows which bank is free, and release 1.7 changes neither the sequencer's
  storage nor the slice links. The interface specification (Forced close timing) derives a
  bound of 3,856 behind for a page due alone; for one-bank piles `make close-ring` measured
  3,969 at most, which is not a proof over every input.
- The rectangle's hold at FF is +1.4 ps at sign-off and in flat timing. Hold is thin in the
  other levels too (+7.5 to +10.4 ps). No ECO was made.
- The 1 GHz top's power is 81.96 mW against its 82.0 mW goal. The slice's clock tree was
  given smaller leaf buffers in this release to stay within the goals, whose margins at
  the levels are now 0.04 to 0.61 mW.
- The depth of the close buffers rests on one eviction a cycle for the whole engine
  (interface specification, Page table). `make close-ring` saw one close at most in any
  slice's buffer, in directed and random workloads, which is a measurement and not a proof
  over every input.
- Sign-off's reset crossing waiver now names the four synchronizers, and passes on every
  top. Run on release 1.5's routed 850 MHz top with the same configuration, sign-off found
  no crossing from `rst_core_n` into the AHB-Lite slave at all, so it did not report the
  transfer registers of row V6 there. Sign-off does not judge reset-domain crossings, and
  `make reset-data` is the check that shows that case.
- `STATUS.CORE_RESET` is one register that takes the core reset's synchronizer output as
  data, which the specification asks for. Its metastability at the asserting edge is not
  estimated.
- Checks bound into the design kill the survivors of sign-off's draw (`make mutant-kills`),
  so sign-off's own figures still count them. Two of them preset a state (the trained
  counter near bit 29, a coarse lookup queued in reset), slice mutant 110 is reached only
  through test-mode traffic, the walker gate rule is a count over the run, and the walker
  budget check reads a register of the walker.
- The crossing matrix on the netlists uses zero-delay cell models, so it checks function
  across the crossings, not their timing. Each reset falls at one random point of its cycle.
- `scan_en` must change at the test clocks' falling edge: launched at the rising edge it
  missed hold by 134.8 ps at FF into the `hclk` chain in release 1.5's 850 MHz flat timing;
  releases 1.6 and 1.7 did not measure it again.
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
