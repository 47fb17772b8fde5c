# Okra-TPF

Okra-TPF is a temporal-correlation prefetch engine for one memory channel's cache, in ASAP7.
It records the order in which 4 KB pages miss and the order of the first-touched lines within
each page, and replays both ahead of demand as prefetch requests. The top level `tpf_top`
holds the intake, the history sequencer with its two 2048x39 ring banks, and the issue
stage. Four copies of one hardened partition, `tpf_slice`, hold the open pages, the two-way
index, the offset records and the replay streams, each with four SRAMs.

One RTL (`rtl/`) and one testbench (`tb/`) give two speed grades in an L-shaped outline,
850 MHz and 1 GHz, and a rectangular derivative of the 850 MHz grade, `tpf_top_rect`, for a
slot of 350.000 x 228.560 um. Release 1.8 closes a page by force once it is 2,048 positions
behind the reservation count, where release 1.7 waited until 3,840. A pile of due pages of
one slice on alternating ring banks, whose forced closes evictions kept from their banks,
then no longer reaches the ring late, and the interface specification (Forced close timing)
derives that every close is written at most 3,571 behind the count, so none is skipped
(review row V8). Every level is laid out and signed off again under the same limits.

Release 1.8 is commit 0f8ebaa. One `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of
it gave `SIGNOFF PASS` at all five levels (`tpf_slice`, `tpf_top`, `tpf_slice_1ghz`,
`tpf_top_1ghz`, `tpf_top_rect`), every own check in that run passed, and `signoff/pending`
is empty. Every hand-off view equals release 1.8's record (`runs/release_1v8.rst`).

<img src="runs/release_1v8_top_routed.png" alt="Routed 850 MHz top" width="480">

*The routed 850 MHz top with its macros named (run: release 1.8's `make signoff` at 0f8ebaa):
slices 0 and 1 on the west edge, the two ring banks in the top column, slices 2 and 3 in the
southeast quarter, and the notch.*

## Targets of release 1.8

Figures are from the release run (`runs/release_1v8.rst`).

| target | limit | 850 MHz, L | 1 GHz, L | 850 MHz, rectangle | run |
|---|---|---|---|---|---|
| sign-off, slice and top | SIGNOFF PASS | PASS (`tpf_slice`, `tpf_top`) | PASS (`tpf_slice_1ghz`, `tpf_top_1ghz`) | PASS (`tpf_slice`, `tpf_top_rect`) | `signoff run` whole on each level |
| outline | L: 462.118 x 228.560 um box; rectangle: within 350.000 x 228.560 um | L, 105,622 um2 box | L, 105,622 um2 box | 347.412 x 228.560 um, 79,404 um2 | sign-off's goals |
| `clk_core` period in func and bist | | 1.176 ns | 1.000 ns | 1.176 ns | sign-off sdc |
| placed cells, slice / top / engine | about 111,000 for the engine | 22,735 / 28,757 / 119,697 | 22,862 / 28,296 / 119,744 | 22,735 / 27,624 / 118,564 | sign-off placement |
| setup at SS, slice / top | >= 0 | +160.9 / +47.7 ps | +60.3 / +48.9 ps | +160.9 / +82.6 ps | sign-off slack |
| hold at FF, slice / top | >= 0 | +9.6 / +6.4 ps | +6.2 / +10.4 ps | +9.6 / +10.2 ps | sign-off slack |
| flat timing, both levels, 4 modes, SS and FF | >= 0 | setup +22.8, hold +6.3 ps | setup +42.3, hold +9.7 ps | setup +82.4, hold +9.6 ps | `make flat-timing` |
| `scan_en` insertion at SS | <= 1.0 ns | 487.4 ps, 10 cells | 583.4 ps, 13 cells | 526.0 ps, 11 cells | `make flat-timing` |
| SRAM path setup slack, slice / top | >= 60 ps | 162.8 / 82.0 ps | 139.8 / 111.6 ps | 162.8 / 123.6 ps | targets |
| IR drop, slice share / top share | <= 0.6% / <= 1.4% | 0.460% / 0.665% | 0.380% / 0.787% | 0.460% / 0.611% | sign-off ir |
| power at TT, workload window, slice / top | top: 69.2 mW (850 MHz), 82.0 mW (1 GHz) | 13.51 / 68.95 mW | 15.98 / 81.37 mW | 13.51 / 68.78 mW | sign-off power |
| standard-cell power of the engine | 20% below release 1.2 | 15.39 mW, 48.4% below | 17.95 mW, 48.4% below | 15.22 mW, 48.9% below | `make power-target` |
| SLVT share, slice / top | <= 25% | 0% / 0% | 0% / 0% | 0% / 0% | targets |
| channels between partitions | <= 12 um | 10.0 um | 10.0 um | 9.96 um | targets |
| hand-off views against their record | SHA-1 equal | 19 of 19 equal release 1.8's, top LEF release 1.1's | 19 of 19 equal release 1.8's, top LEF release 1.1's | 19 of 19 equal release 1.8's | `make handoff-check` |
| scan chains | 12 a level, <= 500 flops | 60, longest 424 | 60, longest 424 | 60, longest 424 | `make scan-shift-top` |
| observations accepted per 1,000 cycles / first prefetch | >= 1000 / <= 14 cycles | 1000 / 14 | 1000 / 14 | as 850 MHz (same RTL) | sign-off bench `workload`, `latency` |
| BIST cycles, all 18 SRAMs | <= 25,000 | 20,502 | 20,502 | 20,502 | sign-off bench, `make bist-netlist` |
| a page kept open by touches in a busy slice closed by force (M1) | from 2,048 to 3,571 behind the count, opened again at its next touch | 2,054 and 2,049 behind | the same | as 850 MHz | `make close-ring` (`hot_sixth`, `hot_second`) |
| every close written to its ring slot (V4) | at most 3,571 behind the count: stride, three-slice, one-bank pile and random workloads | pass, 2,177 behind at most | pass | | `make close-ring` |
| forced closes of a pile on alternating banks, and a walk a lap later (V8) | every close written at most 3,571 behind, the walk skips the open page's slot | pass, 2,395 behind at most; release 1.7's distance skips two closes | pass | | `make close-ring` (`pile_mixed`, `pile_walk`) |
| `pf_valid` low whenever `rst_core_n` is low, no beat handed over | every run, and a beat held at the assertion and at power-up | pass | pass | as 850 MHz | sign-off bench, `make pf-reset` |
| walk budget read when the walker starts (V3) | the apply edge swept over a running walk | pass | pass | | `make walk-budget` |
| `REPLAY_STREAMS` reaches the slices (V5) | top elaborated at 4 and 12 | pass | pass | | `make replay-streams` |
| no asynchronously asserted reset used as data but where listed (V6) | synthesized top and slice | pass | pass | pass | `make reset-data`, `make reset-split` |
| directed tests E4 to E6, each crossing under each reset | pass in sign-off's bench | pass (`release`, `ahb`, `resets`) | pass | as 850 MHz | sign-off bench, gatesim |
| crossing matrix, RTL / assembled final netlist | every case as specified | 520 cases, all as specified, on both | 543 cases, all as specified, on both | netlist 520 cases | `make crossing-matrix`, `make crossing-matrix-netlist` |
| held write after both resets (C3) | one transfer or the two that the specification gives, before `obs_ready` rises | pass | pass | | `make crossing-held-write` |
| every port as in release 1.2 where no mend changes it, and as release 1.8's record | equal transcripts | 12 runs, top and slice links | 12 runs, top and slice links | as 850 MHz (same RTL) | `make port-transcripts` |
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
the reset-as-data check, each lane at a pinned thread count. It took 886 s (14.8 minutes) on
a clean checkout of 0f8ebaa with an empty `HOME`, beside the release run's sign-off steps,
within its 20 minutes.

## Sign-off command

    make signoff SIGNOFF_FLAGS=--release

It rebuilds both grades and the rectangle from synthesis to GDS side by side, signs off
every level, runs the project's own checks on the sign-off netlists and the hand-off views,
and ends with each lane's verdict. A lane with a failing own check that has a row in
`signoff/pending` ends open. Building, the other targets and the earlier releases are in
`doc/building.rst`. The release run took 1 h 53 min (`runs/release_1v8.rst`).

Release 1.8's layouts are built by the flow from the RTL and need no ECO. The project's only
ECO, release 1.1's change of the `CTRL` reset value on release 1.0's routed top, was folded
into the RTL for release 1.2 (0d1a8d7); its scripts and patches run at commit bb513fb
(`runs/eco_top.rst`).

## Open

- Every close is written at most 3,571 positions behind the count by the derivation in the
  interface specification (Forced close timing), which rests on one training observation a
  cycle at the intake. `make close-ring` measured 2,395 behind at most and waits of 35
  cycles at the sequencer at most, against 103 allowed. No workload builds the derived worst
  case, so the bound itself is shown only by the derivation.
- Hold is thin in every level: +6.2 to +10.4 ps at sign-off and +6.3 ps in the 850 MHz
  flat timing. The 850 MHz flat timing's worst setup path is the `fb_ready` output at
  +22.8 ps. No ECO was made.
- The tops are 0.25 mW (850 MHz) and 0.63 mW (1 GHz) under their power goals.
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
  releases 1.6 to 1.8 did not measure it again.
- The Murphi protocol models (`make model`) were not run for releases 1.7 and 1.8. They do
  not model the close buffer's condition or the forced close's wait at the sequencer.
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
