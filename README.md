# Okra-TPF

Okra-TPF is a temporal-correlation prefetch engine for one memory channel's cache, in ASAP7.
It records the order in which 4 KB pages miss and the order of the first-touched lines within
each page, and replays both ahead of demand as prefetch requests. The top level `tpf_top`
holds the intake, the history sequencer with its two 2048x39 ring banks, and the issue
stage. Four copies of one hardened partition, `tpf_slice`, hold the open pages, the two-way
index, the offset records and the replay streams, each with four SRAMs.

One RTL (`rtl/`) and one testbench (`tb/`) give two speed grades in an L-shaped outline,
850 MHz and 1 GHz, and a rectangular derivative of the 850 MHz grade, `tpf_top_rect`, for a
slot of 350.000 x 228.560 um. Release 1.6 mends five RTL defects at their cause and lays
out and signs off every level again under the same limits:

- `pf_valid` falls at once with `rst_core_n`, so no prefetch beat is handed over in a core
  reset (review row V7);
- a walker takes `WALK_BUDGET` once, when it starts (review row V3);
- the ring banks write evictions' closes first and keep each slice's forced close in a
  register of its own, so no ring write is lost (V4);
- `REPLAY_STREAMS` of `tpf_top` reaches the slices (V5);
- the AHB-Lite slave reads the core reset as data only from a copy taken at an `hclk`
  edge (V6).

The testbench now checks `pf_valid` from the instant `rst_core_n` falls, and sign-off's
reset crossing waiver names the registers its reason covers.

Release 1.6 is commit be4a672. One `make signoff SIGNOFF_FLAGS=--release` in a fresh clone
of 04a4e29 gave `SIGNOFF PASS` at all five levels (`tpf_slice`, `tpf_top`,
`tpf_slice_1ghz`, `tpf_top_1ghz`, `tpf_top_rect`), and every own check passed up to the
mutant kills of both L lanes. There a check script cut off the failure line of slice
mutant 98's case. be4a672 mends that script and changes nothing else outside the
documents. The L lanes' remaining steps and the rectangle's hand-off check, which reads the
850 MHz hand-off, were run again on the release build at be4a672, and all passed, with
every hand-off view equal to its record (`runs/release_1v6.rst`).

<img src="runs/release_1v6_top_routed.png" alt="Routed 850 MHz top" width="480">

*The routed 850 MHz top with its macros named (run: release 1.6's `make signoff` at 04a4e29):
slices 0 and 1 on the west edge, the two ring banks in the top column, slices 2 and 3 in the
southeast quarter, and the notch.*

## Targets of release 1.6

Figures are from the release run (`runs/release_1v6.rst`).

| target | limit | 850 MHz, L | 1 GHz, L | 850 MHz, rectangle | run |
|---|---|---|---|---|---|
| sign-off, slice and top | SIGNOFF PASS | PASS (`tpf_slice`, `tpf_top`) | PASS (`tpf_slice_1ghz`, `tpf_top_1ghz`) | PASS (`tpf_slice`, `tpf_top_rect`) | `signoff run` whole on each level |
| outline | L: 462.118 x 228.560 um box; rectangle: within 350.000 x 228.560 um | L, 105,622 um2 box | L, 105,622 um2 box | 347.412 x 228.560 um, 79,404 um2 | sign-off's goals |
| `clk_core` period in func and bist | | 1.176 ns | 1.000 ns | 1.176 ns | sign-off sdc |
| placed cells, slice / top / engine | about 111,000 for the engine | 21,994 / 28,432 / 116,408 | 22,436 / 28,864 / 118,608 | 21,994 / 27,506 / 115,482 | sign-off placement |
| setup at SS, slice / top | >= 0 | +175.7 / +86.6 ps | +80.1 / +42.0 ps | +175.7 / +105.3 ps | sign-off slack |
| hold at FF, slice / top | >= 0 | +9.2 / +9.8 ps | +11.6 / +1.3 ps | +9.2 / +5.5 ps | sign-off slack |
| flat timing, both levels, 4 modes, SS and FF | >= 0 | setup +86.6, hold +9.2 ps | setup +41.5, hold +1.4 ps | setup +99.9, hold +5.5 ps | `make flat-timing` |
| `scan_en` insertion at SS | <= 1.0 ns | 513.1 ps, 11 cells | 616.6 ps, 15 cells | 513.6 ps, 11 cells | `make flat-timing` |
| SRAM path setup slack, slice / top | >= 60 ps | 200.3 / 116.9 ps | 150.5 / 134.6 ps | 200.3 / 143.1 ps | targets |
| IR drop, slice share / top share | <= 0.6% / <= 1.4% | 0.409% / 0.667% | 0.395% / 0.791% | 0.409% / 0.613% | sign-off ir |
| power at TT, workload window, slice / top | top: 69.2 mW (850 MHz), 82.0 mW (1 GHz) | 13.54 / 69.09 mW | 16.07 / 81.80 mW | 13.54 / 68.87 mW | sign-off power |
| standard-cell power of the engine | 20% below release 1.2 | 15.53 mW, 47.9% below | 18.38 mW, 47.1% below | 15.31 mW, 48.6% below | `make power-target` |
| SLVT share, slice / top | <= 25% | 0% / 0% | 0% / 0% | 0% / 0% | targets |
| channels between partitions | <= 12 um | 10.0 um | 10.0 um | 9.96 um | targets |
| hand-off views against their record | SHA-1 equal | 19 of 19 equal release 1.6's, top LEF release 1.1's | 19 of 19 equal release 1.6's, top LEF release 1.1's | 19 of 19 equal release 1.6's | `make handoff-check` |
| scan chains | 12 a level, <= 500 flops | 60, longest 424 | 60, longest 424 | 60, longest 424 | `make scan-shift-top` |
| observations accepted per 1,000 cycles / first prefetch | >= 1000 / <= 14 cycles | 1000 / 14 | 1000 / 14 | as 850 MHz (same RTL) | sign-off bench `workload`, `latency` |
| BIST cycles, all 18 SRAMs | <= 25,000 | 20,502 | 20,502 | 20,502 | sign-off bench, `make bist-netlist` |
| `pf_valid` low whenever `rst_core_n` is low, no beat handed over | every run, and a beat held at the assertion and at power-up | pass | pass | as 850 MHz | sign-off bench, `make pf-reset` |
| walk budget read when the walker starts (V3) | the apply edge swept over a running walk | pass | pass | | `make walk-budget` |
| every close written to its ring slot (V4) | stride, three-slice and random stress workloads | pass, slice close buffers hold 1 of 4 at most | pass | | `make close-ring` |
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
the mutant kills, the release 1.6 tests of both grades and the reset-as-data check, each
lane at a pinned thread count. It took 815 s (13.6 minutes) on a clean checkout of be4a672
with an empty `HOME` and nothing beside it, within its 20 minutes.

## Sign-off command

    make signoff SIGNOFF_FLAGS=--release

It rebuilds both grades and the rectangle from synthesis to GDS side by side, signs off
every level, runs the project's own checks on the sign-off netlists and the hand-off views,
and ends with each lane's verdict. A lane with a failing own check that has a row in
`signoff/pending` ends open. Building, the other targets and the earlier releases are in
`doc/building.rst`. The release run took 2 h 1 min (`runs/release_1v6.rst`).

Release 1.6's layouts are built by the flow from the RTL and need no ECO. The project's only
ECO, release 1.1's change of the `CTRL` reset value on release 1.0's routed top, was folded
into the RTL for release 1.2 (0d1a8d7); its scripts and patches run at commit bb513fb
(`runs/eco_top.rst`).

## Open

- The 1 GHz top's hold at FF is +1.3 ps at sign-off (+1.4 ps in flat timing), on a scan
  chain hop from `u_intake/obs_in_source[4]` into the shift input of an issue input
  buffer's register. The flow's own report gives -2.8 ps for the same path. Hold is thin
  in the other levels too (+5.5 to +11.6 ps).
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
  release 1.6 did not measure it again.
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
