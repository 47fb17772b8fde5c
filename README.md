# Okra-TPF

Okra-TPF is a temporal-correlation prefetch engine for one memory channel's cache, in ASAP7.
It records the order in which 4 KB pages miss and the order of the first-touched lines within
each page, and replays both ahead of demand as prefetch requests. The top level `tpf_top`
holds the intake, the history sequencer with its two 2048x39 ring banks, and the issue
stage. Four copies of one hardened partition, `tpf_slice`, hold the open pages, the two-way
index, the offset records and the replay streams, each with four SRAMs.

The engine comes in two speed grades, 850 MHz and 1 GHz, built from one RTL (`rtl/`) and
one testbench (`tb/`) in release 1.1's L-shaped outline, and since release 1.4 also as a
rectangular derivative at 850 MHz, `tpf_top_rect`, for a slot of 350.000 x 228.560 um with
no notch. The rectangle uses the 850 MHz grade's slice unchanged and differs only in the
top's layout: slices 0 and 1 west of the top column, slices 2 and 3 stacked east of it,
and the observation and prefetch pins on the north edge. Both L grades are exactly release
1.3's, view for view. `doc/integration.rst` says how to choose a grade and an outline.
Release 1.4 is commit 9b955f1: one `make signoff SIGNOFF_FLAGS=--release` in a fresh clone
of it gave `SIGNOFF PASS` at all five levels (`tpf_slice`, `tpf_top`, `tpf_slice_1ghz`,
`tpf_top_1ghz`, `tpf_top_rect`) and passed every own check of both grades and the rectangle
(`runs/release_1v4.rst`).

<img src="runs/tpf_top_floorplan.png" alt="Top floorplan" width="640">

*The routed top with its macros named (850 MHz grade, run: make signoff --release at a72a943): slices 0 and 1 on
the west edge, the two ring banks in the top column, slices 2 and 3 in the southeast
quarter, and the notch.*

<img src="runs/tpf_top_rect_routed.png" alt="Rectangular top, routed" width="640">

*The routed rectangular top (`tpf_top_rect`, run: make signoff --release at 9b955f1):
slices 0 and 1 west of the top column with its two ring banks, slices 2 and 3 stacked
east of it, the observation and prefetch pins on the north edge, the feedback pins on the
west edge and the AHB-Lite, clock, reset and test pins on the south edge.*

## Targets of release 1.4

Every figure is from the release run at 9b955f1 (`runs/release_1v4.rst`). Both L grades'
figures are release 1.3's, since their views are. Release 1.2's power is from its layouts
measured over the same window.

| target | limit | 850 MHz, L | 1 GHz, L | 850 MHz, rectangle | run |
|---|---|---|---|---|---|
| sign-off, slice and top | SIGNOFF PASS | PASS (`tpf_slice`, `tpf_top`) | PASS (`tpf_slice_1ghz`, `tpf_top_1ghz`) | PASS (`tpf_slice`, `tpf_top_rect`) | `signoff run` whole on each level |
| outline | L: 462.118 x 228.560 um box; rectangle: within 350.000 x 228.560 um | L, 105,622 um2 box | L, 105,622 um2 box | 347.412 x 228.560 um, 79,404 um2 | sign-off's goals, `make check-floorplan-top` |
| `clk_core` period in func and bist | | 1.176 ns | 1.000 ns | 1.176 ns | sign-off sdc |
| placed cells, slice / top / engine (4 slices and top) | about 111,000 for the engine | 22,089 / 28,033 / 116,389 | 22,501 / 29,466 / 119,470 | 22,089 / 25,966 / 114,322 | sign-off placement (`placed_cells`) |
| setup at SS, slice / top | >= 0 | +135.5 / +79.7 ps | +79.9 / +27.5 ps | +135.5 / +96.9 ps | sign-off slack |
| hold at FF, slice / top | >= 0 | +10.6 / +9.3 ps | +10.1 / +9.7 ps | +10.6 / +6.0 ps | sign-off slack |
| flat timing across both levels, 4 modes, SS and FF | >= 0 | setup +79.7 ps, hold +6.5 ps | setup +7.5 ps (func and bist SS), hold +9.7 ps (FF) | setup +96.8 ps, hold +6.0 ps | `make flat-timing` on the sign-off netlists and SPEF |
| `scan_en` insertion, port to the latest scan flop, SS | <= 1.0 ns | 496.7 ps, 10 cells deep | 621.0 ps, 15 cells deep | 516.8 ps, 11 cells deep | `make flat-timing`, shift at SS |
| SRAM path setup slack, slice / top | >= 60 ps | 142.6 / 84.4 ps | 167.0 / 97.3 ps | 142.6 / 140.1 ps | targets with sign-off's SS SPEF |
| IR drop, slice share / top share | <= 0.6% / <= 1.4% | 0.308% / 0.671% | 0.436% / 0.792% | 0.308% / 0.616% | sign-off ir (worst rail) |
| bumps of the drop analysis, VDD / VSS, 50 um array | | 13 / 13 | 13 / 13 | 14 / 14 | `make feed-points-top` |
| power at TT, workload window, slice / top with its slices | top: 69.2 mW (850 MHz), 82.0 mW (1 GHz) | 13.63 / 69.08 mW (1.2: 16.55 / 83.35) | 16.09 / 81.88 mW (1.2: 19.53 / 98.19) | 13.63 / 68.83 mW | sign-off power |
| standard-cell power, slice / top's own cells | | 2.75 / 4.53 mW (1.2: 5.68 / 7.09) | 3.20 / 5.67 mW (1.2: 6.64 / 8.21) | 2.75 / 4.27 mW | sign-off power, `power_mw` less `macro_power_mw` |
| standard-cell power of the engine (top and four slices) | 20% below release 1.2 | 15.53 mW, 47.9% below 29.80 | 18.46 mW, 46.9% below 34.78 | 15.27 mW, 48.7% below 29.80 | `make power-target` |
| SLVT share, slice / top | <= 25% | 0% / 0% | 0% / 0% | 0% / 0% | `make targets-slice`, `make targets-top` |
| LVT share, slice / top | | 1.6% / 16.4% | 16.2% / 25.9% | 1.6% / 13.5% | targets |
| starting utilization of the slice | 54% | 54.08% (release 1.2's core; the rule gives 54% at 102.708 x 96.120 um) | 54.21% (the same core) | the 850 MHz slice | `make targets-slice` |
| channels between partitions | <= 12 um | 10.0 um | 10.0 um | 9.96 um | `make targets-top` |
| hand-off views against release 1.3's | SHA-1 equal | 19 of 19 equal | 19 of 19 equal | slice views equal the 850 MHz grade's (8 of 8) | `make handoff-check` |
| top LEF against release 1.1's | SHA-1 equal | equal | equal | not compared (another outline) | `make handoff-check` |
| scan chains | 12 a level, <= 500 flops | 60 shift, longest 420 | 60 shift, longest 420 | 60 shift, longest 420 | `make scan-shift-top` |
| observations accepted per 1,000 cycles | >= 1000 | 1000 | 1000 | 1000 | sign-off bench, `+test=workload` |
| first prefetch after a trigger | <= 14 cycles | 14 | 14 | 14 | sign-off bench, `+test=latency` |
| BIST cycles, all 18 SRAMs | <= 25,000 | 20,502 | 20,502 | 20,502 | sign-off bench; `make bist-netlist` on the final netlist |
| every port as in release 1.2, cycle for cycle | equal transcripts | 12 runs equal | 12 runs equal | as 850 MHz (same RTL) | `make port-transcripts` |
| no control output, register read or gated register unknown after reset | four-state simulation | pass | pass | as 850 MHz (same RTL) | `make xcheck` |
| coverage, lines and branches | >= 90% | slice 100% / 99.7%, top 100% / 99.8% | as 850 MHz (same RTL) | as 850 MHz, top run again: 100% / 99.8% | sign-off coverage |
| mutants (all, control) | 26 of 30, 14 of 20 | slice 29, 15; top 28, 17 | as 850 MHz | top run again: 28, 17 | sign-off mutants |

SRAM timing, power and drop rest on the macros' typical-only views and are estimates.
Release 1.2's power figures are its own layouts measured again over the same window
(`runs/power_1v2.rst`). The targets of releases 1.0 to 1.3 are in their records,
`runs/release.rst`, `runs/release_1v1.rst`, `runs/release_1v2.rst` and `runs/release_1v3.rst`.

## Building

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs five lanes side by side at pinned thread counts: sign-off's lock, design, bench,
coverage and mutant checks on the 850 MHz top; the slice's synthesis and global placement
with its gates, its placed netlist proved equal to the RTL, and sign-off's early check; the
synthesis and early check of the L top and of the rectangle; and for the 1 GHz grade the lock, design and bench checks
of both levels with the project's mutant checks after them, the slice through global placement with its floorplan and constraint gates,
and the early check of both levels. It prints each step's time and one line of totals, and
took 695 s (11.6 minutes) on a clean checkout of 92614be with an empty `HOME`, with nothing
beside it.

The sign-off of both grades, outside CI, is:

    make signoff                          # both grades and the rectangle side by side
    make signoff GRADES=1ghz              # one lane alone (850, 1ghz or rect)
    make signoff SIGNOFF_FLAGS=--release  # with sign-off's release bars
    make signoff RESUME_FROM=flat_timing  # from one step, on a build whose earlier steps passed

Each grade is rebuilt from synthesis to GDS, signed off level by level, and checked by the
project's own scripts on its sign-off netlists: scan shift through all 60 chains, BIST and
the clock-domain crossing matrix on the assembled netlist, the four-state reset check, the port transcripts against release
1.2's RTL, flat timing of both levels in every mode at SS and FF with clock arrival and
`scan_en`, the targets, the feed points, the drop outside the top column and the engine's
power against release 1.2's. Then the grade's hand-off views are written and checked, its
top LEF against release 1.1's SHA-1 and every view against release 1.3's. The rectangle
runs as a third lane: its top is laid out once the 850 MHz slice's views exist, signed off
once that slice's sign-off has passed, and given the checks that read its layout (scan
shift, BIST and the crossing matrix on the netlist, flat timing, targets, feed points, drop, power, hand-off, with
its slice views compared with the 850 MHz grade's). A lane stops at its first failure
without stopping the others, and the run ends with each lane's verdict. A level with rows
in `signoff/pending` runs without the release bars and ends open; rows of own checks are
keyed by check, outline and grade (`flat_timing@rect-850`).
The layouts run at 8, 6 and 4 threads (850 MHz, 1 GHz, rectangle), since they repeat
exactly only at a fixed count, and sign-off at 5, 5 and 4. A step starts only when its
threads fit beside those of the running steps on the machine's cores (`CORES`, `nproc` by
default); the gate delays a step and never changes its thread count. The release run took
1 h 46 min (`runs/release_1v4.rst`).

Each grade builds alone with `GRADE` (`850` by default, or `1ghz`), in `build/` or
`build/1ghz/`, and the rectangle with `OUTLINE=rect` in `build/rect/`, from the 850 MHz
slice in `build/` (it builds no slice of its own):

| target | what it does |
|---|---|
| `make synth-slice`, `make views-slice`, `make synth-top`, `make route-top` | synthesis, layout and views of one level |
| `make path-classes-slice`, `make path-classes-top` | the worst setup path of each class at a stage (`CLASS_STAGE=3_place`) |
| `make checks-slice`, `make checks-top`, `make xcheck`, `make port-transcripts`, `make power-target`, `make directed-cases` | the project's own checks |
| `make port-transcripts-record` | the port transcripts of the bench's runs as a record for later releases (`PORT_AGAINST`) |
| `make handoff`, `make handoff-check` | the hand-off views and their checks, in `build/handoff/`, `build/1ghz/handoff/` or `build/rect/handoff/` |
| `make link-lengths-top` | routed length of the slice links and port nets |
| `make model` | the Murphi protocol models (outside CI) |

Earlier releases build from their own commits, each in a fresh clone with its own
`make signoff`: release 1.0 is ede74b4, release 1.1 bb513fb (1.0's top with its ECO,
`make eco-top`), and release 1.2 176c1b6 (both grades, 1.1's RTL as a patched copy).
Their records stay in `runs/`.

`build/` may be a link to a folder outside the checkout. Everything rebuilds from committed
files.

## Open

- The rectangle's hold at FF is its thinnest figure: +6.0 ps at sign-off and +6.0 ps
  in flat timing (shift and capture), against +9.3 and +6.5 ps in the L. Nothing was done
  to widen it.
- The rectangle's layout was tried once. Its floorplan met every target at the first
  placement and route, so no alternative (ring banks lower, another pin order) was run.
- `scan_en` is a buffer tree in all three tops (496.7 ps and 10 cells deep at 850 MHz,
  621.0 ps and 15 at 1 GHz, 516.8 ps and 11 in the rectangle), but the
  tester must still change it at the test clocks' falling edge: launched at the rising
  edge it misses hold by 134.8 ps at FF into the `hclk` chain (flat timing of the 850 MHz
  grade; not measured in the rectangle, which keeps the same window), since the flow does
  not repair hold on it.
- Hold at FF stays thin: +10.6 / +9.3 ps at 850 MHz (slice / top) and +6.5 ps in flat
  timing; +10.1 / +9.7 ps at 1 GHz. The 1 GHz grade's flat setup is +7.5 ps (func and bist at SS), its top LVT share 25.9% (only SLVT is capped).
- The clock gates' enables that come from slice outputs at the top are judged only by
  sign-off's gating check on the routed top, and `scan_en` is never raised in a bench
  run, so the gates' test enables are covered by scan shift alone.
- `make port-transcripts` compares the top's ports and every slice instance's ports with
  release 1.2's, the slice links since 95de9cf, after release 1.4's run. It is run with the
  bench's own twelve runs only.
- Control mutants fell to 15 of 20 in the slice and 17 in the top (bar 14): two survivors
  widen a gate's enable, which no port shows. Of release 1.4's eleven survivors the bench
  now kills the feedback queue pair, and checks bound into the design (`make mutant-kills`)
  kill the other nine, these two among them. Sign-off's own figures still count those nine,
  and slice mutant 110 is killed only through test-mode traffic, since no functional input
  reaches the index state it changes.
- A slice's close buffer can drop a ring write when its evictions wait behind another
  slice's forced closes at one ring bank, which the specification rules out. `make
  close-contention` shows it with the close unit's assertion, and the fix is open
  (Verification, section Coverage and mutants).
- Three cases of the 1.1 specification have no directed test (rows E4 to E6 of
  `doc/design_review.rst`), and the bench cannot see whether a configuration transfer is
  in flight.
- The top's drop is met only with a 50 um bump array. SRAM figures rest on typical-only
  views, DRC runs on sign-off's sampled windows, the SPEFs of all corners are equal, and
  the top's Liberty leaves out `-through` and `-to` exceptions.
- The assembled GDS repeats some shapes inside standard cells, and the SRAMs are empty
  cells by name, since the kit has no layout for them.
- The core's copy of `CTRL` still resets to 0x7; the specification leaves it open, since no
  port shows it.

## Tools

The project needs the machine's `signoff` command (sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Verilator, KLayout and Yosys with
`read_slang` (the four-state check's gated-register list and the port transcripts' port
list). Synthesis, the router,
the simulator and the equivalence checker are reached through the make variables in
`tools/tools.mk`; `tools/README.rst` gives their versions and which one runs each step.

## Documents

| document | content |
|---|---|
| `doc/plan.rst` | the specification: units, pipeline, memories, floorplan, the rectangular derivative, clocking, power, test, speed grades |
| `doc/interface.rst` | ports, links, registers and the outcome wherever requests meet |
| `doc/design_review.rst` | the review findings with their fixes and tests |
| `doc/verification.rst` | the testbench's runs and what each covers |
| `doc/integration.rst` | notes for chip integration, and how to choose a grade and an outline |
| `runs/` | the run table and a record of each run that decided something |
