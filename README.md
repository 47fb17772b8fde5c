# Okra-TPF

Okra-TPF is a temporal-correlation prefetch engine for one memory channel's cache, in ASAP7
at 850 MHz. It records the order in which 4 KB pages miss and the order of the first-touched
lines within each page, and replays both ahead of demand as prefetch requests. The top level
`tpf_top` holds the intake, the history sequencer with its two 2048x39 ring banks, and the
issue stage. Four copies of one hardened partition, `tpf_slice`, hold the open pages, the
two-way index, the offset records and the replay streams, each with four SRAMs.

Release 1.1 is **signed off**: `make signoff SIGNOFF_FLAGS=--release`, run once in a fresh
clone of commit bb513fb, rebuilt both levels and release 1.1's ECO on the top to GDS, gave
`SIGNOFF PASS tpf_slice` and `SIGNOFF PASS tpf_top_eco` under the release bars, and passed
every own check on their sign-off netlists (flat timing in every mode at both corners, scan
shift through all 60 chains, BIST on the assembled netlist, the four-state reset check, the
targets, the feed points and the drop outside the top column). `runs/release_1v1.rst` has
the record, and `signoff/pending` is empty. Release 1.0 (below) was signed off the same way
at ede74b4. The top's drop share is met on the assumption of a 50 um bump array over the
engine, which `doc/integration.rst` states as a requirement on the package.

<img src="runs/tpf_top_floorplan.png" alt="Top floorplan" width="640">

*The routed top with its macros named (run: make signoff at 93fa33a, whose layouts equal
those of the stage-by-stage build the picture was drawn from): slices 0 and 1 on the west
edge, the two ring banks in the top column, slices 2 and 3 in the southeast quarter, and
the notch. The slice is in `runs/tpf_slice_floorplan.png`, and the routed pictures with
their wiring are `runs/tpf_top_routed.png` and `runs/tpf_slice_routed.png`.*

## Release 1.1

Release 1.1 is commit bb513fb. It changes one thing: `CTRL` resets to 0x6 (ENABLE 0)
instead of 0x7, so the engine does not train on the memory channel's own training
pattern after reset; firmware writes 0x7 to `CTRL` when training should start
(`doc/interface.rst`, Training after reset; `doc/integration.rst`). The change is an ECO
on release 1.0's routed top. Release 1.0's RTL, scripts and bench stay as they are; the
RTL, bench and check changes are patches in `eco/` that make applies to a copy under
`build/eco/src`. `flow/scripts/eco_top.tcl` moves two pins of the next-state gate of
`u_ahb/ctrl_q[0]` on the routed database and routes the four touched nets again: no cell
is added, removed, resized or moved. The slice does not change. `runs/eco_top.rst` has the
record.

`make signoff SIGNOFF_FLAGS=--release`, run once in a fresh clone of bb513fb with an empty
`build/`, rebuilt the slice and 1.0's top, ran the ECO with its equivalence proof and bad
case, and passed sign-off's release bars: `SIGNOFF PASS tpf_slice` and `SIGNOFF PASS
tpf_top_eco`, with the frozen check applied (0 changes to pins, pin order, outline,
placement and clock tree against 1.0's routed DEF), lock and record compared and nothing
pending; every own check passed on the ECO's netlists and parasitics. `runs/release_1v1.rst`
has the record. Every figure below is from that run (make signoff --release at bb513fb).

| target | limit | measured | run |
|---|---|---|---|
| ECO cells added, removed, resized | 0, 0, 0 (goals 0) | 0, 0, 0 | sign-off frozen and goals |
| ECO nets rerouted | <= 12 | 4 | sign-off frozen and goals |
| ECO netlist against the patched RTL | equivalent | equivalent; 1.0's netlist rejected as a difference | `make eco-equiv`, `make eco-equiv-case` |
| setup at SS, slice / top | >= 0 | +199.9 ps / +112.4 ps | sign-off of each level |
| hold at FF, slice / top | >= 0 | +8.6 ps / +9.6 ps | sign-off of each level |
| flat timing, 4 modes, SS and FF | >= 0 | setup +111.8 ps (func SS), hold +8.6 ps (FF, inside a slice) | `make flat-timing` on the sign-off netlists and SPEF |
| `scan_en` from its port, flat | >= 0 | setup +663.6 ps, hold +4,760.9 ps at SS | `make flat-timing` |
| observations accepted per 1,000 cycles | >= 1000 | 1000 | sign-off bench, `+test=workload` |
| first prefetch after a trigger | <= 14 cycles | 14 | sign-off bench, `+test=latency` |
| BIST cycles, all 18 SRAMs | <= 25,000 | 20,502 | sign-off bench, `+test=bist` |
| BIST on the final netlist | every SRAM passes | 18 of 18; 10 stuck bits and 9 coupling faults read back | `make bist-netlist` |
| IR drop, slice / top share | <= 0.6% / <= 1.4% | 0.379%, 0.319% / 0.758%, 0.797% (VDD, VSS) | sign-off of each level |
| worst drop outside the top column, standard cells | within the top share | VDD 0.430%, VSS 0.417% | `make drop-report-top` |
| power at TT, workload |  | slice 16.2 mW, top 81.2 mW with the four slices | sign-off power |
| SLVT share | <= 25% | 0% at both levels | `make targets-slice`, `make targets-top` |
| SRAM path setup slack | >= 60 ps | slice 214.7 ps, top 155.3 ps | targets with sign-off's SS SPEF |
| channels between partitions | <= 12 um | 10.0 um | `make targets-top` |
| scan chains | 60 shift | 60 shift (longest 420) | `make scan-shift-top` |
| no control output unknown after reset | four-state simulation | pass, 1,056 prefetches after the write of 0x7 | `make xcheck-eco` |
| coverage, lines and branches | >= 90% | 100% / 100% at both levels | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | slice 29 of 30, 17 of 20; top 28 of 30, 20 of 20 | sign-off mutants |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS, tpf_slice and tpf_top_eco, release bars | make signoff --release |

SRAM timing, power and drop rest on the macros' typical-only views and are estimates.

`make handoff` builds release 1.1's views from the ECO's database and its sign-off, and
`make handoff-check` also shows that 1.1's LEF equals 1.0's and lists each Liberty arc
that moved by more than 0.5 ps: in the release clone (brought to 83ac5f5 for two hand-off fixes that change no design
file) every check passed, the LEF equals 1.0's (354 pins, 3,044 lines), the Liberty arcs
are within 0.7 ps of flat timing, and the arcs that moved are `hwdata[0]`'s hold (by
1.6 to 3.4 ps at the three corners, since the OR2 left that path) and its setup by 0.6 ps,
and four `hrdata[3]` tables by up to 0.56 ps and one `hrdata[2]` table in its index
shape at the slow corner. `runs/release_1v1.rst` lists them.

Open in release 1.1:

- The `scan_en` fan-out is a buffer chain of about 2.2 ns at SS, because the flow's mode
  does not time `scan_en` (its comment there says it changes only with the clocks stopped,
  while shift and capture time it switching with the clocks running). It meets only with
  the falling-edge launch that the integration notes require.
- The assembled GDS repeats some shapes inside standard cells, most of them already
  repeated in the kit's own cell layouts (AO21x1_ASAP7_75t_L has 13 in the kit's GDS and
  14 in the slice's). The SRAMs are empty cells by name, since the kit has no layout for them.
- Three cases of the 1.1 specification have no directed test (rows E4 to E6 of
  `doc/design_review.rst`), and the bench cannot see whether a configuration transfer is
  in flight.
- Hold at FF stays thin (+8.6 ps in the slice, +9.6 ps at the top), the top's drop is met
  only with a 50 um bump array, and DRC runs on sign-off's sampled windows.

## Release 1.0

Release 1.0 is commit ede74b4. `make signoff SIGNOFF_FLAGS=--release` in a fresh clone
passed sign-off's release bars at both levels (`SIGNOFF PASS tpf_slice`, `SIGNOFF PASS
tpf_top`, lock and record compared, nothing pending) and every own check; the target table
below holds for it. `make handoff` builds the hand-off views into `build/handoff/` (the
assembled GDS, the top's L-shaped LEF, its Liberty at three corners, both routed netlists,
SPEF at SS and FF, an SDC per mode, the slice's LEF and Liberty, and a manifest), and
`make handoff-check` loads each in the tool that reads it. `runs/release.rst` has the
record and what stays open; `doc/integration.rst` has the notes for chip integration.

At a later commit release 1.0 still builds: `make route-top` rebuilds its routed top
(the flow's base variant, which the ECO starts from), `signoff run signoff/tpf_top.toml`
signs it off by name, and `make handoff HANDOFF_VARIANT=base HANDOFF_TOP_RUN=tpf_top`
builds its views. A clone of ede74b4 gives release 1.0 as it was signed off.

## RTL freeze

The RTL is frozen at commit a1dfadb, the AHB-Lite address-phase fix, which was the last
change the sign-off runs called for. Later RTL changes need a reason from a report, a review
or a failing test. At the freeze the floorplan is:

| item | size |
|---|---|
| die (bounding box of the L) | 462.118 x 228.560 um, the notch from (228.706, 121.280) um to the northeast corner |
| slice outline, from 54% starting utilization | 104.706 x 98.280 um (core 102.546 x 96.120 um, 54.01%) |
| slice gap, top column | 10.0 um between slices, column 110.0 um wide at x = 118.706 um |

## Targets of release 1.0

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup at SS, slice, 1.176 ns | >= 0 | +199.9 ps | make signoff, slice sign-off | 93fa33a |
| hold at FF, slice | >= 0 | +8.6 ps | make signoff, slice sign-off | 93fa33a |
| setup at SS, top (slices by their views) | >= 0 | +112.4 ps | make signoff, top sign-off | 93fa33a |
| hold at FF, top (slices by their views) | >= 0 | +9.6 ps | make signoff, top sign-off | 93fa33a |
| flat timing across both levels, 4 modes, SS and FF | >= 0 | setup +111.8 ps (func SS), hold +8.6 ps (FF, inside a slice) | make signoff, `make flat-timing` on the sign-off netlists and SPEF | 93fa33a |
| `scan_en` from its port, shift and capture, flat | >= 0 | setup +663.6 ps, hold +4,760.9 ps at SS; +1,860.1 ps, +4,863.6 ps at FF | make signoff, `make flat-timing` | 93fa33a |
| clock arrival over both levels, clk_core | | 300.7 to 394.3 ps at SS, 164.7 to 234.7 ps at FF | make signoff, `make flat-timing` | 93fa33a |
| observations accepted per 1,000 cycles | >= 1000 | 1000 | make signoff, sign-off bench, `+test=workload` | 93fa33a |
| first prefetch after a trigger | <= 14 cycles | 14 (own page 9) | make signoff, sign-off bench, `+test=latency` | 93fa33a |
| BIST cycles, all 18 SRAMs | <= 25,000 | 20,502 | make signoff, sign-off bench, `+test=bist` | 93fa33a |
| BIST on the final netlist | every SRAM passes | 18 of 18 pass; 10 stuck bits and 9 coupling faults read back | make signoff, `make bist-netlist` on the assembled sign-off netlists | 93fa33a |
| IR drop, slice share | <= 0.6% | VDD 0.379%, VSS 0.319% | make signoff, slice sign-off | 93fa33a |
| IR drop, top share | <= 1.4% | VDD 0.758%, VSS 0.797% (50 um bump array) | make signoff, top sign-off | 93fa33a |
| worst drop outside the top column, standard cells | within the top share | VDD 0.430%, VSS 0.417% | make signoff, `make drop-report-top` | 93fa33a |
| power at TT, workload | | slice 16.2 mW, top 81.2 mW with the four slices | make signoff, sign-off power | 93fa33a |
| starting utilization of the slice | 54% | 54.01% | make signoff, `make targets-slice` | 93fa33a |
| SLVT share per level | <= 25% | 0% (slice, 0 of 21,878), 0% (top, 0 of 27,956) | make signoff, `make targets-slice`, `make targets-top` | 93fa33a |
| SRAM path setup slack | >= 60 ps | slice 214.7 ps, top 155.3 ps | make signoff, targets on the routed databases with sign-off's SS SPEF | 93fa33a |
| channels between partitions | <= 12 um | 10.0 um | make signoff, `make targets-top` | 93fa33a |
| scan chains | 12 a level, <= 500 flops | slice 12 x 420, top 11 x 400 on clk_core and 1 x 220 on hclk; 60 chains shift | make signoff, `make scan-shift-slice`, `make scan-shift-top` on the sign-off netlists | 93fa33a |
| no control output unknown after reset | four-state simulation | pass | make signoff, `make xcheck` | 93fa33a |
| coverage, lines and branches | >= 90% | slice 100% / 100%, top 100% / 100% (2 points excluded) | make signoff, sign-off coverage | 93fa33a |
| mutants | 26 of 30, 14 of 20 | slice 29 of 30, 17 of 20, top 28 of 30, 20 of 20 | make signoff, sign-off mutants | 93fa33a |
| placed cells, whole engine | about 111,000 | 115,468 (4 x 21,878 + 27,956) | make signoff, slice and top layouts | 93fa33a |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS, tpf_slice and tpf_top, from a clean checkout | make signoff | 93fa33a |

SRAM timing, power and drop rest on the macros' typical-only views and are estimates.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs four lanes side by side at pinned thread counts: sign-off's lock, design, bench,
coverage and mutant checks, on release 1.0's configuration and on release 1.1's (the
patched copy); the slice's synthesis and global placement, held to its
constraints in every mode and to its floorplan, its netlist proved equal to the RTL, and
sign-off's early check on it; and the top's synthesis with its early check. It prints each
step's time and one line of totals, and took 14.5 minutes on a clean checkout of 8ec3475.

The sign-off of the design, outside CI, is:

    make signoff

It rebuilds both levels from synthesis to GDS, then release 1.1's ECO on 1.0's routed top
with its equivalence proof and bad case, runs `signoff run` whole on the slice and then on
the ECO's top (`signoff/tpf_top_eco.toml`), and runs the own checks on their sign-off
netlists and parasitics. It stops at the first failure and ends with one line for each
step.
`make signoff SIGNOFF_FLAGS=--release` runs sign-off's release bars instead.

Other targets:

| target | what it does |
|---|---|
| `make synth-slice`, `make synth-top` | synthesis of one level into `build/synth/` |
| `make place-slice`, `make route-slice`, `make views-slice` | the slice through placement, to GDS, and its abstract and timing views |
| `make place-top`, `make route-top` | the top with four slice instances |
| `make checks-slice`, `make checks-top` | the project's own checks: scan shift, four-state reset, flat timing with clock arrival and `scan_en`, SLVT share, utilization, channels, SRAM path slack, the top's feed points, its drop outside the column, and BIST on the assembled netlist |
| `make eco-src`, `make eco-top`, `make eco-equiv` | release 1.1: the patched copy, the ECO on 1.0's routed top, its proof against the patched RTL |
| `make xcheck-eco`, `make eco-paths` | the four-state reset check on the patched copy; setup and hold through the ECO's gate before and after |
| `make handoff`, `make handoff-check` | the hand-off views in `build/handoff/`, and their checks in the tools that read them |
| `make floorplan-picture-top`, `make floorplan-picture-slice` | pictures of the routed levels with the macros named |
| `make model` | the Murphi protocol models (outside CI) |
| `signoff run signoff/tpf_slice.toml`, then `signoff/tpf_top_eco.toml` (release 1.1) or `signoff/tpf_top.toml` (release 1.0) | sign-off of each level; the top's levels check needs the slice's whole run in `build/signoff/tpf_slice` |

`build/` may be a link to a folder outside the checkout. Everything rebuilds from committed
files.

## Tools

The project needs the machine's `signoff` command (sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Verilator and KLayout. Synthesis, the router,
the simulator and the equivalence checker are reached through the make variables in
`tools/tools.mk`; `tools/README.rst` gives their versions and which one runs each step.

## Documents

| document | content |
|---|---|
| `doc/plan.rst` | the specification: units, pipeline, memories, floorplan, clocking, power, test |
| `doc/interface.rst` | ports, links, registers and the outcome wherever requests meet |
| `doc/design_review.rst` | the plan's review findings with their fixes and tests |
| `doc/verification.rst` | the testbench's runs and what each covers |
| `doc/integration.rst` | notes for chip integration |
| `runs/` | the run table and a record of each run that decided something |
