# Okra-TPF

Okra-TPF is a temporal-correlation prefetch engine for one memory channel's cache, in ASAP7.
It records the order in which 4 KB pages miss and the order of the first-touched lines within
each page, and replays both ahead of demand as prefetch requests. The top level `tpf_top`
holds the intake, the history sequencer with its two 2048x39 ring banks, and the issue
stage. Four copies of one hardened partition, `tpf_slice`, hold the open pages, the two-way
index, the offset records and the replay streams, each with four SRAMs.

Release 1.2 builds the engine in two speed grades with one function (release 1.1's RTL):
850 MHz, which is release 1.1 as released, and 1 GHz. Both have the same L-shaped outline,
pins and top LEF, so either drops into the same place on the chip; `doc/integration.rst`
says how to choose. Release 1.2 is commit 176c1b6, and both grades are **signed off**. `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of 80c8818 gave `SIGNOFF PASS` at all four levels
(`tpf_slice`, `tpf_top_eco`, `tpf_slice_1ghz`, `tpf_top_1ghz`) and passed every own check of
the 1 GHz grade; its comparison with release 1.1's builds failed only on the slice GDS's
write date. After 176c1b6 compared the GDS with its dates zeroed, the 850 MHz grade ran
again alone in the same clone and passed: both sign-offs, release 1.1's builds unchanged,
and every own check. `runs/release_1v2.rst` has both runs; the release is two runs, not
one.

<img src="runs/tpf_top_floorplan.png" alt="Top floorplan" width="640">

*The routed top with its macros named (850 MHz grade, run: make signoff at 93fa33a): slices
0 and 1 on the west edge, the two ring banks in the top column, slices 2 and 3 in the
southeast quarter, and the notch.*

## Targets of release 1.2

The sign-off figures of both grades are from the release run at 80c8818 (`runs/release_1v2.rst`), and the 1 GHz grade's own checks too. The 850 MHz grade's own-check figures are from release 1.1's release run (make signoff --release at bb513fb), since its layouts are unchanged.

| target | limit | 850 MHz | 1 GHz | run |
|---|---|---|---|---|
| sign-off, slice and top | SIGNOFF PASS | PASS (`tpf_slice`, `tpf_top_eco`) | PASS (`tpf_slice_1ghz`, `tpf_top_1ghz`) | `signoff run` whole on each level |
| `clk_core` period in func and bist | | 1.176 ns | 1.000 ns | sign-off sdc |
| setup at SS, slice / top | >= 0 | +199.9 / +112.4 ps | +67.9 / +28.8 ps | sign-off slack |
| hold at FF, slice / top | >= 0 | +8.6 / +9.6 ps | +10.2 / +8.8 ps | sign-off slack |
| flat timing across both levels, 4 modes, SS and FF | >= 0 | setup +111.8 ps, hold +8.6 ps | setup +28.5 (func SS) ps, hold +8.9 (FF) ps | `make flat-timing` on the sign-off netlists and SPEF |
| `scan_en` insertion, port to the latest scan flop, SS | 1 GHz: <= 1.0 ns | 2,184.6 ps, 29 cells deep (a chain, release run) | 552.7 ps, 10 cells deep | `make flat-timing`, shift at SS |
| SRAM path setup slack, slice / top | >= 60 ps | 214.7 / 155.3 ps | 89.7 / 147.3 ps | targets with sign-off's SS SPEF |
| IR drop, slice share / top share | <= 0.6% / <= 1.4% | 0.379% / 0.797% | 0.469% / 0.941% | sign-off ir (worst rail) |
| power at TT, workload, slice / whole engine | | 16.2 / 81.2 mW | 19.1 / 95.8 mW | sign-off power |
| SLVT share, slice / top | <= 25% | 0% / 0% | 0% / 0% | `make targets-slice`, `make targets-top` |
| LVT share, slice / top | | 2.9% / 19.4% | 11.0% / 23.0% | targets |
| starting utilization of the slice | 54% | 54.01% | 54.09% (850 MHz core) | `make targets-slice` |
| channels between partitions | <= 12 um | 10.0 um | 10.0 um | `make targets-top` |
| top LEF against release 1.1's | equal | equal | equal (354 pins, 3,044 lines) | `make handoff-check` |
| scan chains | 12 a level, <= 500 flops | 60 shift, longest 420 | 60 shift, longest 420 | `make scan-shift-top` |
| observations accepted per 1,000 cycles | >= 1000 | 1000 | 1000 | sign-off bench, `+test=workload` |
| first prefetch after a trigger | <= 14 cycles | 14 | 14 | sign-off bench, `+test=latency` |
| BIST cycles, all 18 SRAMs | <= 25,000 | 20,502 | 20,502 | sign-off bench; `make bist-netlist` on the final netlist |
| no control output unknown after reset | four-state simulation | pass | pass | `make xcheck-eco` |
| coverage, lines and branches | >= 90% | 100% / 100% | 100% / 100% | sign-off coverage |
| mutants (all, control) | 26 of 30, 14 of 20 | slice 29, 17; top 28, 20 | slice 29, 17; top 28, 20 | sign-off mutants |
| release 1.1's builds unchanged | SHA-1 equal | DEFs, LEF, Liberty and each mode's effective SDC equal; slice GDS equal with its dates zeroed | | `make release-1v1-check` |

SRAM timing, power and drop rest on the macros' typical-only views and are estimates. The
targets of release 1.0 and 1.1 are in their records, `runs/release.rst` and
`runs/release_1v1.rst`. `runs/grade_1ghz.rst` has the 1 GHz grade's runs.

## Building

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs six lanes side by side at pinned thread counts: sign-off's lock, design, bench,
coverage and mutant checks on release 1.0's configuration and on release 1.1's; the
slice's synthesis and global placement with its gates, its placed netlist proved equal to
the RTL, and sign-off's early check; the top's synthesis and early check; and for the
1 GHz grade the lock, design and bench checks of both levels, the slice through global
placement with its floorplan and constraint gates, and the early check of both levels.
It prints each step's time and one line of totals, and took 607 s (10.1 minutes) on a
clean checkout of 5fd9ab7 with an empty `HOME`, the machine otherwise idle.


The sign-off of both grades, outside CI, is:

    make signoff                          # both grades side by side
    make signoff GRADES=1ghz              # one grade alone (850 or 1ghz)
    make signoff SIGNOFF_FLAGS=--release  # with sign-off's release bars

Each grade is rebuilt from synthesis to GDS, signed off level by level, and checked by the
project's own scripts on its sign-off netlists: flat timing of both levels in every mode at
SS and FF with clock arrival and `scan_en`, scan shift through all 60 chains, BIST on the
assembled netlist, the four-state reset check, the targets, the feed points and the drop
outside the top column. The 850 MHz grade also rebuilds release 1.0's top, runs release
1.1's ECO on it with its equivalence proof, and compares its builds with
`runs/release_1v1.sha1`. A grade stops at its first failure without stopping the other,
and the run ends with each grade's verdict. A grade with rows in `signoff/pending` runs
without the release bars and ends open.

Each grade builds alone with `GRADE` (`850` by default, or `1ghz`), in `build/` or
`build/1ghz/`:

| target | what it does |
|---|---|
| `make synth-slice`, `make views-slice`, `make synth-top`, `make route-top` | synthesis, layout and views of one level |
| `make path-classes-slice`, `make path-classes-top` | the worst setup path of each class at a stage (`CLASS_STAGE=3_place`) |
| `make checks-slice`, `make checks-top` | the project's own checks |
| `make handoff`, `make handoff-check` | the grade's hand-off views and their checks, in `build/handoff/` or `build/1ghz/handoff/` |
| `make eco-src`, `make eco-top`, `make eco-equiv` | release 1.1's patched copy, its ECO on 1.0's routed top, and its proof |
| `make model` | the Murphi protocol models (outside CI) |

Earlier releases: the 850 MHz grade is release 1.1 (commit bb513fb), whose ECO `make
eco-top` rebuilds; release 1.0's top is the flow's base variant (`make route-top`), signed
off by `signoff run signoff/tpf_top.toml`. A clone of bb513fb or ede74b4 gives each release
as it was signed off.

`build/` may be a link to a folder outside the checkout. Everything rebuilds from committed
files.

## Open

- In the 850 MHz grade (release 1.1, unchanged) `scan_en`'s fan-out is a buffer chain of
  about 2.2 ns at SS, which meets only with the falling-edge launch that the integration
  notes require. The 1 GHz grade bounds it at 1.0 ns.
- Hold at FF is thin in both grades: +8.6 / +9.6 ps at 850 MHz, +10.2 / +8.8 ps at 1 GHz
  (slice / top), and +8.9 ps in flat timing of the 1 GHz grade. The 1 GHz top's feedback
  inputs carry chains of hold buffers (six on the worst) because their registers are
  clocked after the mean arrival at FF.
- The 1 GHz top's tightest classes in the flow's timer are the walkers (+24.4 ps) and the
  32-bit feedback counter (+38.8 ps). Its LVT share is 23.0%; only SLVT is capped.
- The four-state reset check drives its own clocks (1.176 and 2.0 ns) in both grades.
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
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Verilator and KLayout. Synthesis, the router,
the simulator and the equivalence checker are reached through the make variables in
`tools/tools.mk`; `tools/README.rst` gives their versions and which one runs each step.

## Documents

| document | content |
|---|---|
| `doc/plan.rst` | the specification: units, pipeline, memories, floorplan, clocking, power, test, speed grades |
| `doc/interface.rst` | ports, links, registers and the outcome wherever requests meet |
| `doc/design_review.rst` | the review findings with their fixes and tests |
| `doc/verification.rst` | the testbench's runs and what each covers |
| `doc/integration.rst` | notes for chip integration, and how to choose a grade |
| `runs/` | the run table and a record of each run that decided something |
