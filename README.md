# Okra-TPF

Okra-TPF is a temporal-correlation prefetch engine for one memory channel's cache, in ASAP7
at 850 MHz. It records the order in which 4 KB pages miss and the order of the first-touched
lines within each page, and replays both ahead of demand as prefetch requests. The top level
`tpf_top` holds the intake, the history sequencer with its two 2048x39 ring banks, and the
issue stage. Four copies of one hardened partition, `tpf_slice`, hold the open pages, the
two-way index, the offset records and the replay streams, each with four SRAMs.

Both levels have passed whole sign-off runs (`SIGNOFF PASS tpf_slice`, then `SIGNOFF PASS
tpf_top`, at 187f486 and again at a7b37c9), but on databases built stage by stage. The design
is **not yet signed off from a clean checkout**: that needs `make signoff` in a fresh clone to
pass at both levels with every own check. The top's drop share is met on the assumption of a
50 um bump array over the engine, which `doc/integration.rst` states as a requirement on the
package.

![Routed top](runs/tpf_top_routed.png)

*The routed top (run: top sign-off, `runs/top_signoff.rst`): slices 0 and 1 on the west
edge, the ring banks in the top column, slices 2 and 3 in the southeast quarter, the notch
blocked. The routed slice (run: slice sign-off, `runs/slice_signoff.rst`) is in
`runs/tpf_slice_routed.png`.*

## RTL freeze

The RTL is frozen at commit a1dfadb, the AHB-Lite address-phase fix, which was the last
change the sign-off runs called for. Later RTL changes need a reason from a report, a review
or a failing test. At the freeze the floorplan is:

| item | size |
|---|---|
| die (bounding box of the L) | 462.118 x 228.560 um, the notch from (228.706, 121.280) um to the northeast corner |
| slice outline, from 54% starting utilization | 104.706 x 98.280 um (core 102.546 x 96.120 um, 54.01%) |
| slice gap, top column | 10.0 um between slices, column 110.0 um wide at x = 118.706 um |

## Targets

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup at SS, slice, 1.176 ns | >= 0 | +199.9 ps | slice sign-off | 07406c6 |
| hold at FF, slice | >= 0 | +8.6 ps | slice sign-off | 07406c6 |
| setup at SS, top (slices by their views) | >= 0 | +112.4 ps | top sign-off | 187f486 |
| hold at FF, top (slices by their views) | >= 0 | +9.6 ps | top sign-off | 187f486 |
| flat timing across both levels, 4 modes, SS and FF | >= 0 | setup +111.8 ps (func SS), hold +8.6 ps (FF, inside a slice) | `make flat-timing` on the sign-off netlists and SPEF | 187f486 |
| clock arrival over both levels, clk_core | | 300.7 to 394.3 ps at SS, 164.7 to 234.7 ps at FF | `make flat-timing` | 187f486 |
| observations accepted per 1,000 cycles | >= 1000 | 1000 | sign-off bench, `+test=workload` | 07406c6 |
| first prefetch after a trigger | <= 14 cycles | 14 (own page 9) | sign-off bench, `+test=latency` | 07406c6 |
| BIST cycles, all 18 SRAMs | <= 25,000 | 20,502 | sign-off bench, `+test=bist` | 07406c6 |
| IR drop, slice share | <= 0.6% | VDD 0.379%, VSS 0.319% | slice sign-off | 07406c6 |
| IR drop, top share | <= 1.4% | VDD 0.758%, VSS 0.797% (50 um bump array) | top sign-off | 187f486 |
| worst drop outside the top column, standard cells | within the top share | VDD 0.430%, VSS 0.417% | `make drop-report-top` on the top sign-off | 187f486 |
| power at TT, workload | | slice 16.2 mW, top 81.2 mW with the four slices | sign-off power | 187f486 |
| starting utilization of the slice | 54% | 54.01% | `make targets-slice` | 07406c6 |
| SLVT share per level | <= 25% | 0% (slice, 0 of 21,878), 0% (top, 0 of 27,956) | `make targets-slice`, `make targets-top` | 187f486 |
| SRAM path setup slack | >= 60 ps | slice 211.1 ps, top 148.7 ps | `make targets-slice`, `make targets-top` on the routed databases | 187f486 |
| channels between partitions | <= 12 um | 10.0 um | `make targets-top` | 187f486 |
| scan chains | 12 a level, <= 500 flops | slice 12 x 420, top 11 x 400 on clk_core and 1 x 220 on hclk; 60 chains shift | `make scan-shift-slice`, `make scan-shift-top` on the sign-off netlists | 187f486 |
| no control output unknown after reset | four-state simulation | pass | `make xcheck` | 07406c6 |
| coverage, lines and branches | >= 90% | slice 100% / 100%, top 100% / 100% (2 points excluded) | sign-off coverage | 187f486 |
| mutants | 26 of 30, 14 of 20 | slice 29 of 30, 16 of 20, top 28 of 30, 20 of 20 | sign-off mutants, whole runs with the stronger bench | a7b37c9 |
| placed cells, whole engine | about 111,000 | 115,468 (4 x 21,878 + 27,956) | slice and top layouts | 187f486 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS, tpf_slice and tpf_top | whole sign-off runs | 187f486, again at a7b37c9 |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench and mutant checks, synthesizes the slice and carries it
through global placement, holds that placement to its constraints and floorplan, proves its
netlist equal to the RTL, and runs sign-off's early check on both levels. It prints one line
of totals.

Other targets:

| target | what it does |
|---|---|
| `make synth-slice`, `make synth-top` | synthesis of one level into `build/synth/` |
| `make place-slice`, `make route-slice`, `make views-slice` | the slice through placement, to GDS, and its abstract and timing views |
| `make place-top`, `make route-top` | the top with four slice instances |
| `make checks-slice`, `make checks-top` | the project's own checks: scan shift, four-state reset, flat timing with clock arrival, SLVT share, utilization, channels, SRAM path slack, the top's feed points and its drop outside the column |
| `make model` | the Murphi protocol models (outside CI) |
| `signoff run signoff/tpf_slice.toml`, then `signoff/tpf_top.toml` | sign-off of each level; the top's levels check needs the slice's whole run in `build/signoff/tpf_slice` |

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
