# Okra-TPF

Okra-TPF is a temporal-correlation prefetch engine for one memory channel's cache, in ASAP7
at 850 MHz. It records the order in which 4 KB pages miss and the order of the first-touched
lines within each page, and replays both ahead of demand as prefetch requests. The top level
`tpf_top` holds the intake, the history sequencer with its two 2048x39 ring banks, and the
issue stage. Four copies of one hardened partition, `tpf_slice`, hold the open pages, the
two-way index, the offset records and the replay streams, each with four SRAMs.

The design is **not signed off yet**. Both levels are routed. The slice passes every layout
and timing check of sign-off, and the top passes sign-off's timing and layout checks run on
their own, with DRC and LVS; the whole runs and sign-off's drop check at the top are open. Open items are
listed in `signoff/pending` and below.

![Routed top](runs/tpf_top_routed.png)

*The routed top (run: first routed top, `runs/top_first_route.rst`): slices 0 and 1 on the
west edge, the ring banks in the top column, slices 2 and 3 in the southeast quarter, the
notch blocked. The routed slice is in `runs/tpf_slice_routed.png`.*

## Targets

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup at SS, slice, 1.176 ns | >= 0 | +178.6 ps | first routed slice, sign-off | 8a5c899 |
| hold at FF, slice | >= 0 | +11.1 ps | first routed slice, sign-off | 8a5c899 |
| setup at SS, top (slices by their views) | >= 0 | +121.1 ps | first routed top, sign-off timing | 2b0694d |
| hold at FF, top (slices by their views) | >= 0 | +7.1 ps | first routed top, sign-off timing | 2b0694d |
| flat timing across both levels, func | >= 0 | setup +120.5 ps, hold +7.1 ps | first routed top, `make flat-timing` | 2b0694d |
| observations accepted per 1,000 cycles | >= 1000 | 1000 | bench `+test=workload` | b905be1 |
| first prefetch after a trigger | <= 14 cycles | 14 (own page 9) | bench `+test=latency` | b905be1 |
| BIST cycles, all 18 SRAMs | <= 25,000 | 20,502 | bench `+test=bist` | b905be1 |
| IR drop, slice share | <= 0.6% | 0.336% (estimate) | scratch run of power and ir | 8a5c899 |
| IR drop, top share | <= 1.4% | 1.2% (flow's estimate, not sign-off's) | first routed top | 2b0694d |
| starting utilization of the slice | 54% | 53.99% | `make targets-slice` | d2e315d |
| SLVT share per level | <= 25% | 0% (slice) | `make targets-slice` | d2e315d |
| scan chains, slice | 12, <= 500 flops | 12 x 419 | `make scan-shift-slice` | d2e315d |
| SRAM path setup slack, slice | >= 60 ps | 174.1 ps | `make targets-slice` on the routed slice | d2e315d |
| channels between partitions | <= 12 um | 8.38 um (placed top) | `make targets-top` | d2e315d |
| placed cells, whole engine | about 111,000 | 116,591 (4 x 22,205 + 27,771) | first routed top | 2b0694d |
| sign-off | SIGNOFF PASS at both levels | not yet | | |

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
| `make checks-slice`, `make checks-top` | the project's own checks: scan shift, four-state reset, flat timing, SLVT share, utilization, channels, SRAM path slack |
| `make model` | the Murphi protocol models (outside CI) |
| `signoff run signoff/tpf_slice.toml`, then `signoff/tpf_top.toml` | sign-off of each level |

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
