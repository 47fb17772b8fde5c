Okra-TPF plan
=============

Okra-TPF is a temporal-correlation prefetch engine for one memory channel's cache, built in
ASAP7 for 850 MHz. It watches the cache's demand stream, records the order in which 4 KB
pages miss and the order of the first-touched lines in each page, and replays both ahead of
demand as prefetch requests. The top level holds the intake, the history sequencer and the
issue stage. Four copies of one hardened partition, the slice, hold the open pages, the index
and the replay streams.

What is seen at the ports and registers, cycle by cycle, is specified in the interface
specification, and this plan does not repeat it.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top module and sign-off level
     - ``tpf_top``
   * - partition module and sign-off level
     - ``tpf_slice``, instances ``u_slice0`` to ``u_slice3``
   * - clocks (SDC names equal the ports)
     - ``clk_core`` (850 MHz), ``hclk`` (500 MHz)
   * - resets
     - ``rst_core_n``, ``hresetn`` (asynchronous, active low)
   * - modes
     - ``func``, ``bist``, ``shift``, and the project's own ``capture``
   * - sizing parameter
     - ``REPLAY_STREAMS``, default 12, range 4 to 12

``tpf_top`` passes ``REPLAY_STREAMS`` to every slice instance, and the hardened flow builds
the slice and the top with one value. The layout tools read no parameter on an instance, so
synthesis of the top drops the slice instances' overrides and fails if one differs from the
value the slice was built with.

The locked limits are ``signoff/tpf_top.limits.toml`` and ``signoff/tpf_slice.limits.toml``.
The 850 MHz grade is signed off as ``tpf_slice`` and ``tpf_top`` under them, and the 1 GHz
grade as ``tpf_slice_1ghz`` and ``tpf_top_1ghz`` under ``signoff/tpf_slice_1ghz.limits.toml``
and ``signoff/tpf_top_1ghz.limits.toml`` (section Speed grades).

Data flow
---------

An observation enters on the notch's east-facing edge and is registered by the intake.
Observations that do not train are dropped there. A training observation is hashed to its
home slice, which looks it up among its 12 open pages. A page that is not open opens, and the
sequencer reserves the next ring position for it in the order of the opens. When the page
closes, the slice writes its index entry and its offset record, and sends the page, position
and line count to the sequencer, which writes the ring word.

A page that opens on a cache miss is a trigger candidate and makes a coarse lookup in the
index. On a hit the slice loads the page's own record into a replay stream and sends a
trigger to the sequencer. A walker then reads the ring positions that follow the trigger's
and sends each page to its home slice as a fine lookup, which loads that page's record.
Replay streams emit their lines one a cycle for each slice. The issue stage merges the four
slices' lines, drops recent duplicates and drives the prefetch port.

Feedback enters on the west edge, is hashed to its home slice and moves the confidence of the
page whose record gave the line. A page at confidence 0 is not replayed.

Top units, all on ``clk_core`` except the AHB-Lite slave:

- ``tpf_intake`` registers observations and feedback, filters, hashes and sends them to the
  home slice.
- ``tpf_history`` keeps the 16-bit reservation count, the ring in two 2048x39 banks (even and
  odd positions) and ``REPLAY_STREAMS`` walkers.
- ``tpf_issue`` merges replay lines round robin, filters against the last 32 issued lines and
  holds the prefetch register.
- ``tpf_core_regs`` holds the core end of the register crossings, the counters and the
  configuration outputs.
- ``tpf_ahb_regs`` (on ``hclk``) is the AHB-Lite slave with the configuration, status and
  BIST registers.
- ``tpf_bist_top`` tests the ring banks and starts and collects the slice controllers.

Slice units:

- ``tpf_page_table`` holds the 12 open pages in flops and makes opens, closes and forced
  closes.
- ``tpf_index`` owns the two 256x34 index banks (one a way) and the arbiter that serves
  coarse lookups, close updates, fine lookups and feedback updates.
- ``tpf_record`` owns the two 256x64 record banks (one a way).
- ``tpf_replay`` holds ``REPLAY_STREAMS`` stream slots and the ``rpl_`` flop.
- ``tpf_close`` reads both ways of a set and writes the closing page's entry and record.
- ``tpf_bist_slice`` runs March C- on the slice's four SRAMs.

The order of every pair of requests that can meet on one set, way, bank or ring position is
stated in the interface specification, section Where requests meet.

Pipeline
--------

The interface specification gives the cycle of every step from a trigger to its first
prefetch (9 cycles for the trigger's own record, 14 for the next page's). Here we place the
registers of that pipeline against wire length. Following Physical Planning with Retiming
(sections Impact of Floorplanning in Physical Planning and FF Placement), a register on a
global link is positioned by placed wire delay rather than by a count of gates, and it stands
where the cycles on its two sides both fit.

- Slice outputs come straight from flops, and slice inputs go straight into flops, except
  ``fine_`` (which addresses the index banks) and ``pos_count`` (which feeds the forced-close
  compare).
- No top input port reaches a slice pin in the same cycle. ``pf_ready`` stops at the issue
  stage's input registers.
- The fine lookup flops stay in the sequencer, beside the ring banks. Cycle 7 already holds a
  ring read, the trigger check and the hash, so the long wire to the slice goes into cycle 8,
  which has room for it.
- The trigger registers stay in the sequencer for the same reason, because cycle 6 allocates
  a walker and addresses the ring.

The cycle available at the slow corner is 1,176 ps less 35 ps of setup uncertainty, which is
1,141 ps. We plan with 70 ps for a flop and its output buffer, 40 ps for a flop's setup
(50 ps with an input buffer), and 130 ps for 230 um of M4 and M5 wire with one repeater
(about 0.57 ps/um). The SRAM figures come from the macros' typical-only Liberty (218 ps
access, 50 ps setup) with the 10% derate that sign-off applies to a typical-only view. The
cycle numbers follow the latency table of the interface specification. Every figure in this
table is an estimate, to be replaced by the placement runs.

.. list-table:: Single-cycle paths that carry an SRAM or a long wire (estimates)
   :header-rows: 1

   * - path
     - cycle
     - contents
     - estimate
   * - intake link flop to slice 3's input register
     - 2
     - 270 um of wire
     - 275 ps
   * - slice 3's ``trig_`` flop to the sequencer's trigger register
     - 5
     - 230 um of wire
     - 250 ps
   * - index read, tag compare of both ways, way select, record address
     - 4
     - two collars, two SRAMs
     - 640 ps
   * - ring read, trigger check, hash, ``fine_`` flop
     - 7
     - one collar, 80 um of wire over a ring bank
     - 655 ps
   * - sequencer's ``fine_`` flop to slice 3's index banks
     - 8
     - 230 um of wire, 100 um inside the slice, one collar
     - 410 ps
   * - slice 3's ``rpl_`` flop to the issue input register
     - 12
     - 180 um of wire
     - 225 ps

Every path into and out of an SRAM must keep at least 60 ps of setup slack at the slow corner
with collars and scan logic in place. The later-page path has no spare cycle, and it is placed
and timed first at every floorplan change.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - size (um)
     - count
     - level
   * - ring, even and odd positions
     - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - 2
     - top
   * - index, way 0 and way 1
     - ``fakeram7_256x34``
     - 8.93 x 42
     - 2 a slice
     - slice
   * - record, way 0 and way 1
     - ``fakeram_256x64``
     - 16.72 x 42
     - 2 a slice
     - slice

Every macro sits in ``tpf_sram_collar``, which muxes the BIST port onto the macro's inputs. In
test mode the collar turns the macro off and returns read data from a register that captures
the macro's inputs, so the logic on both sides stays controllable and observable in scan. The
collar's output mux is on the index compare path, so the index banks are placed with their
pins facing the compare logic. The macros have no write mask, and every write is a whole
word. The project writes its own simulation model of each macro, with a plusarg that plants a
stuck bit at an instance, address and bit.

After reset and after BIST each slice clears its index valid bits in 256 cycles, and the
sequencer writes zero words over the ring in 2,048 cycles, both banks at once.

Clocks, resets and modes
------------------------

``clk_core`` clocks all engine logic, the collars, the SRAMs and BIST. ``hclk`` clocks only
``tpf_ahb_regs``. The two are asynchronous. Every crossing is a request and acknowledge
handshake through ``tpf_sync``, and each crossing is bounded by ``set_max_delay`` in the
constraints, never by a clock group.

Resets are built as follows.

- Each reset enters ``tpf_reset_sync`` in its own domain (asynchronous assert, two-flop
  release) and in the other domain, where it clears that domain's end of every crossing.
- Logic behind the synchronizers uses synchronous resets, because no ASAP7 scan flop has an
  asynchronous one.
- ``obs_ready``, ``fb_ready`` and ``pf_valid`` are gated by the asynchronously asserted
  synchronizer output, and so is the prefetch handshake, so no beat is taken or handed over
  at the edge where the reset asserts.
- In the AHB-Lite slave the core reset's synchronizer output clears the ``hclk`` end of the
  crossings and drives ``STATUS.CORE_RESET`` directly. The transfer state machine reads it
  only through a register loaded at every ``hclk`` edge, because the output asserts without
  a clock and could reach the state, response and read data registers on different sides
  of one edge. The interface specification (AHB-Lite registers) gives the edges at which a
  transfer sees the reset.
- The top sends the core reset to the slices through two register stages, the second beside
  each slice's pins, so all four slices leave reset in the same cycle.
- In test mode each reset synchronizer passes its input straight through.

What each reset does alone, its minimum length and the ready timing after it are stated in
the interface specification, section Clocks and resets.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
     - checked by
   * - ``func``
     - ``clk_core`` 1.176 ns (1.000 ns in the 1 GHz grade), ``hclk`` 2.0 ns
     - ``test_mode`` 0, ``scan_en`` 0, collars on the functional port
     - sign-off and flat timing
   * - ``bist``
     - as ``func``
     - ``test_mode`` 0, ``scan_en`` 0, collars on the BIST port
     - sign-off and flat timing
   * - ``shift``
     - both 10 ns, from the tester
     - ``test_mode`` 1, ``scan_en`` timed from its port
     - sign-off and flat timing
   * - ``capture``
     - both 10 ns, from the tester, pulsed separately
     - ``test_mode`` 1, ``scan_en`` timed from its port
     - sign-off, hold repair and flat timing at both corners

There is no separate scan clock. Chains never mix the two clocks, so no lockup latch is
needed. ``scan_en`` switches between shift and capture with the clocks running, so both
scan modes time it from its port. The tester changes it at the test clocks' falling edge,
within 2 ns, which leaves half a cycle of hold to registers whose clock arrives late.

The capture mode exists because no other mode times the paths through the collars' test
registers with ``scan_en`` low. The locked limits name only ``func``, ``bist`` and
``shift``, so the capture mode is a fourth mode of each level's sign-off configuration,
beside the flow's hold repair and the project's own flat timing of both levels at the slow
and fast corners. In capture the tester
pulses ``clk_core`` and ``hclk`` in separate cycles, so no capture launches on one clock and
is caught by the other.

Port budgets
------------

Top ports are budgeted against the mean arrival of ``clk_core`` (or ``hclk``) at the top's
registers. Minimum delays are 0. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs
drive 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - external delay (ps)
   * - ``obs_valid``, ``obs_line``, ``obs_hit``, ``obs_demand``, ``obs_source``
     - in
     - 470
   * - ``obs_ready``
     - out
     - 530
   * - ``pf_valid``, ``pf_line``, ``pf_confidence``, ``pf_depth``
     - out
     - 530
   * - ``pf_ready``
     - in
     - 470
   * - ``fb_valid``, ``fb_line``, ``fb_kind``
     - in
     - 590
   * - ``fb_ready``
     - out
     - 590
   * - AHB-Lite inputs and outputs
     - in, out
     - 1,000

A handshake return takes the budget of its interface's far end. The observation port
registers stand beside their pins at the notch's east-facing edge, the prefetch register at
the notch corner, and the feedback input register at the west edge, at the mouth of the
channel between slices 0 and 1. With 590 ps gone outside, the feedback register keeps 551 ps,
which is enough only because it stands a few micrometres from its pins.

The slice's budgets follow from the top's wire lengths. All four instances share one
abstract, and each link is budgeted for slice 3, about 230 um of wire from the sequencer.
For each kind of link we estimate the delay outside the slice and inside it with the
planning figures above, and each side gets its estimate plus half of what is left of the
1,141 ps. Budgets are measured from the mean arrival of ``clk_core`` at the slice's
registers, which the top's clock tree matches to its own, and minimum delays are 0.

.. list-table:: Slice port budgets (first numbers, from planned routes)
   :header-rows: 1

   * - kind of link
     - ports
     - outside (ps)
     - inside (ps)
     - slice SDC delay (ps)
   * - input into a flop
     - ``obs_*``, ``fb_*``, ``pos_valid``, ``pos_entry``, ``pos_position``, the ready inputs,
       ``cfg_own_replay``, ``bist_start``, ``rst_n``
     - 200
     - 50
     - input 650
   * - output from a flop
     - every output but the scan chains
     - 180
     - 70
     - output 630
   * - input into logic
     - ``fine_*``, ``pos_count``
     - 200
     - 290
     - input 520

- An input into a flop has 70 ps of launch and 130 ps of wire outside, and an input buffer
  and setup inside. Half of the remaining 891 ps goes to each side, which gives 645 ps,
  rounded to 650.
- An output has a flop and its buffer inside, and the wire, an input buffer and setup
  outside, which gives 625 ps, rounded to 630.
- ``fine_*`` addresses the index banks through the arbiter and collar muxes, about 100 um
  from the pins, with 50 ps of macro setup. ``pos_count`` feeds the age compare of all 12
  open pages. Both need about 290 ps inside, which gives 525 ps, rounded to 520.
- The longer routes fit the top's share. The intake's links reach slice 3 over about 270 um
  (about 225 ps), and a ready return that goes out to the top's arbiter and back takes about
  430 ps, both within 650 ps.
- Scan ports take a fifth of the period each way.

The wire figure and the routes are estimates. The placement run of the top replaces them with
routed lengths, and the table is then recomputed by the same rule.

Floorplan
---------

The die is an L, the bounding box with its northeast quarter cut away for the cache's tag
pipeline. Partitions keep orientations N and FN, macros N, FN, FS and S, and nothing turns by
90 degrees.

Slice outline
~~~~~~~~~~~~~

The slice outline is one rectangle for all four instances, sized for 54% starting
utilization. The figure is counted as sign-off counts it, as standard cells (every flop as
its scan replacement), taps and macros over the core area. Our first estimate is 24,000
cells, of which about 4,300 are flops.

- 4,300 flops at 0.3645 um\ :sup:`2` each (``SDFHx1_ASAP7_75t_R``) take 1,567 um\ :sup:`2`.
- 19,700 other cells at about 0.09 um\ :sup:`2` each (a ``NAND2xp5`` is 0.058, an ``AO22x1``
  0.131) take 1,773 um\ :sup:`2`.
- The four macros take 2 x 8.93 x 42 + 2 x 16.72 x 42 = 2,155 um\ :sup:`2`.
- The total, 5,495 um\ :sup:`2`, over 0.54 gives a core of 10,176 um\ :sup:`2`.

The four SRAMs stand in two pairs along the slice's west edge, the index pair at the top of
the core and the record pair at the bottom. The core's height holds both pairs (2 x 42 um),
their 2 um halos towards each other and about 10 um of rows between them, which is 98 um.
The width is then 10,176 / 98 = 104 um, so the core is about 104 x 98 um. A margin of
1.08 um (four rows) on each side, for the pins and the closing rails, makes the outline about
106 x 100 um.

Each further 1,000 flops in place of other cells adds about 510 um\ :sup:`2` of core, or
5 um of width. At 12 streams (about 25,500 cells) the core is about 109 x 98 um. These are
first numbers, to be recomputed from the cell counts of the first synthesis.

Inside the slice, with the pins on the east edge:

- Index way 0 (FN) and way 1 (N) face each other with their pins towards the compare logic
  between them, and record way 0 (FN) and way 1 (N) likewise around the load logic.
- The two macros of a pair stand at least 18 um apart. With their 2 um halos that leaves
  14 um of rows between them, because the tap insertion leaves shorter rows beside a macro
  without well taps.
- The slice has 428 signal pins on M4 on its east edge. Three tracks (0.144 um) apart they
  would need 62 um, and they are spread over the whole edge, each interface in a span in
  proportion to its pin count. From north to south they follow the data flow (``obs_``,
  ``fb_``, ``open_`` and ``pos_``, ``close_``, ``trig_``, ``fine_``, ``rpl_``), then
  ``cfg_``, ``bist_``, ``stat_`` and ``init_done``, with clock, reset and test pins at the
  south end.

Die
~~~

.. list-table:: Placement, from the die's southwest corner (um)
   :header-rows: 1

   * - object
     - orientation
     - lower left
     - size
   * - slice 1
     - N
     - (11, 11)
     - 106 x 100
   * - slice 0
     - N
     - (11, 121)
     - 106 x 100
   * - top column
     -
     - (120, 0)
     - 110 x 232
   * - slice 2
     - FN
     - (233, 11)
     - 106 x 100
   * - slice 3
     - FN
     - (349, 11)
     - 106 x 100
   * - corridor
     -
     - (230, 111)
     - 236 x 12
   * - notch (cut away)
     -
     - (230, 123)
     - 236 x 109

The sizes are derived as follows.

- Height: two slice outlines, the 10 um channel between slices 0 and 1 and two 11 um edge
  margins, 2 x 100 + 10 + 2 x 11 = 232 um.
- Width: three slice outlines (slice 0 or 1, then slices 2 and 3), the 10 um channel between
  slices 2 and 3, the 110 um top column, a 3 um keep-out on each side of the column and two
  11 um margins, 3 x 106 + 10 + 110 + 2 x 3 + 2 x 11 = 466 um.
- The notch runs from x = 230 um (the column's east edge) and y = 123 um (the corridor's
  north edge), 236 x 109 um, close to a quarter of the bounding box.

The die bounding box is therefore about 466 x 232 um, and about 481 x 232 um at 12 streams.
Like the slice outline, these are first numbers to be recomputed from the first synthesis.

- The channels between partitions are 10 um, under the 12 um limit. The 3 um keep-out along a
  slice's pin edge is free of top cells, which leaves room for the top's wires to step up
  from the M4 pins.
- The 11 um margins are top-level rows for the routes and repeaters along the edges (test and
  control along the south edge, feedback along the west edge) and for the pins' escape.
- The corridor carries slice 3's data-flow links, about 357 wires, west to the column. Its
  horizontal tracks (20.8 a micrometre on M4, 15.6 on M6 and about 11 usable on M2) give
  about 33 a micrometre at 70% use, which needs 11 um. We make the corridor 12 um wide. Slice
  3's configuration, BIST, reset and scan links take the south margin instead.
- The column is 110 um wide. It holds the two ring banks (2 x 20.33 um), 40 um between them
  for the sequencer and the clock spine, and a 27 um strip on the notch side for the intake,
  the issue stage and the port registers. That width also makes the part of the die west of
  the notch about as wide as the two slices below it.

Top column
~~~~~~~~~~

- The ring banks (the 166.6 um strips) stand upright from y = 36 um, the even bank (FN) at
  x = 122 um and the odd bank (N) at x = 182.3 um, with their pins facing the sequencer
  between them. Both stay inside the column, clear of every channel. Their obstruction ends
  at M4, so the top's wires pass over them on M5 to M7.
- The intake stands at the column's northeast, above the odd bank, beside the observation
  pins on the notch's east-facing edge.
- The issue stage stands at the notch corner, beside the prefetch pins on the notch's
  north-facing edge.
- The AHB-Lite slave, the register file, ``tpf_bist_top``, the reset synchronizers and the
  clock roots stand below the banks at the column's south end, above the AHB-Lite, clock,
  reset and test pins.
- Slices 0 and 1 face the column with their pin edges. Slices 2 and 3 are mirrored (FN) so
  that their pins face west, slice 2's towards the column and slice 3's into the channel
  between them, from which its links run north into the corridor.

Rows beside a macro at the top are either blocked or at least 14 um long, as in the slice.
Slice 3, the farthest instance, is about 230 um of wire from the sequencer, which is one
registered hop.

Power grid and IR drop
----------------------

- Slice: M1 and M2 rails, M5 straps that cross the SRAMs' M4 supply pins, and M6 straps that
  are the slice's supply pins. Signals use M1 to M6.
- Top: M1 and M2 rails, with M5 and M6 straps over every top-level row (the column, the
  channels, the corridor and the margins, where repeaters, clock buffers and port registers
  stand). M7 straps run over everything and meet the slices' M6 pins. Over the slices they
  repeat every 5.4 um a net, with a strap of each net beside the slice's middle. M8 and M9
  carry power only, in 1.6 um straps every 5.4 um a net (the nets 2.7 um apart), so that a
  bump's current spreads in the top metals before it goes down. Signals use M1 to M7.

The static drop limit of 2% per rail is shared between the levels, because their drops add.
The top may drop 1.4% from its feed points to the slices' pins and its own cells, and the
slice 0.6% from its M6 pins to its cells (9.8 mV and 4.2 mV at the typical corner's 0.7 V).

For the top's drop analysis the chip's bump array is represented by the bumps' landing
pads on M9. The bumps stand on a 50 um grid, at (25 + 50 *i*, 25 + 50 *j*) um from the die's
southwest corner, VDD where *i* + *j* is even and VSS where it is odd, so each net has a bump
every 70.7 um along the diagonals. Each has a 20 um square pad, and a bump counts wherever its
pad falls inside the L. That gives 13 VDD and 13 VSS bumps. A pad feeds every M9 strap of its
net that lies wholly under it, at five feed points 4 um apart along the strap and centred on
the bump. The slice's analysis feeds it over its M6 pins.

The top metals are thin (sign-off reads M7 to M9 at about 0.4 ohm a square), and the engine
draws about 1 W/mm2 (81 mW on 0.081 mm2 at the typical corner). With bumps 100 um apart on
each net (VDD at (50 + 100 *i*, 50 + 100 *j*) um, VSS 50 um east of them) the top dropped
1.24% on VDD and 1.80% on VSS, the worst VSS pins at the west edge, 100 um from the nearest
VSS bump. The 50 um array gave 0.76% and 0.80%. The engine therefore needs a fine-pitch bump
array over it, which the integration notes state.

Macro power in the drop analysis is the Liberty figure (about 2.4 mW at 850 MHz for each of
the three macros) plus an adder up to the stated figure, 0.6 mW on each 256x64 and 2.6 mW on
each 2048x39. The 256x34 stays at its Liberty figure, which is above the stated 2 mW. These
figures rest on the macros' typical-only Liberty and are estimates.

Clock tree
----------

``clk_core`` enters on the south edge under the column. A spine runs up the column between
the ring banks and taps the four slice clock pins and the top's own tree. Slice 3's tap runs
along the south margin and up the channel between slices 2 and 3. The top's tree is balanced
against the slices' internal insertion delay taken from their timing views, and flat timing
is the judge. ``hclk`` has its own small tree at the column's south end.

Rectangular derivative
----------------------

On the processor's second die the cache's tag pipeline stands beyond the cache, so the
engine's slot there is a plain rectangle, 350.000 um wide and 228.560 um tall at most. The
rectangular derivative ``tpf_top_rect`` fills it at 850 MHz. It is the module ``tpf_top``
from the same RTL and testbench, around release 1.3's 850 MHz slice unchanged, and it is
built under ``build/rect/`` (``make OUTLINE=rect``) from the slice's views in ``build/``.
Its flow settings are ``flow/tpf_top/config_rect.mk`` and its plan script
``flow/scripts/top_plan_rect.tcl``. Every other script of the top's layout is the L's.

Outline
~~~~~~~

The L's margins, keep-outs, channels and column are kept: 11 um edge margins, a 3 um
keep-out on each side of the 110 um top column, 10 um between the slices of a pair, and the
slice outline of 104.706 x 98.280 um.

- Height: two slices, the channel between them and two margins, 2 x 98.280 + 10 + 2 x 11 =
  228.560 um, which is the slot's height exactly.
- Width: the column between the two pairs of slices, 11 + 104.706 + 3 + 110 + 3 + 104.706 +
  11 = 347.412 um, 2.588 um inside the slot.
- A 2 x 2 block of slices with the column at one side would need 11 + 104.706 + 10 +
  104.706 + 3 + 110 + 11 = 354.412 um, which is over the slot. The column therefore stands
  between the pairs.
- The die is 79,404 um\ :sup:`2`, against 105,622 um\ :sup:`2` for the L's bounding box.

There is no notch and no corridor. The top's own cells have the column, the channels
between the slices of each pair and the margins, about 1,200 um\ :sup:`2` less than in
the L, where the corridor over slices 2 and 3 also held rows.

.. list-table:: Placement of the rectangle, from the die's southwest corner (um)
   :header-rows: 1

   * - object
     - orientation
     - lower left
     - size
   * - slice 1
     - N
     - (11.000, 11.040)
     - 104.706 x 98.280
   * - slice 0
     - N
     - (11.000, 119.280)
     - 104.706 x 98.280
   * - top column
     -
     - (118.706, 0)
     - 110.000 x 228.560
   * - ring bank, even positions
     - FN
     - (120.706, 36.000)
     - 20.33 x 166.60
   * - ring bank, odd positions
     - N
     - (181.036, 36.000)
     - 20.33 x 166.60
   * - slice 2
     - FN
     - (231.706, 11.040)
     - 104.706 x 98.280
   * - slice 3
     - FN
     - (231.706, 119.280)
     - 104.706 x 98.280

Slices 0, 1 and 2 stand where they stand in the L. Slice 3 moves from beside slice 2 to
above it, mirrored like slice 2 so that its pins face the column. Slices 0 and 3 then face
each other across the column's north half, and slices 1 and 2 across its south half. The
ring banks stand in the column as in the L, upright from y = 36 um with their pins facing
the sequencer between them, clear of every channel.

- The intake and the issue stage stand at the column's north end, above the ring banks and
  below the observation and prefetch pins, between the pin edges of slices 0 and 3.
- The AHB-Lite slave, the register file, ``tpf_bist_top``, the reset synchronizers and the
  clock roots stay at the column's south end, above the AHB-Lite, clock, reset and test
  pins.

Pins
~~~~

- Observation (50 pins) and prefetch (46 pins) are on the north edge over the column, on
  M5, each interface in bit order: observation over the column's west half (x = 120.7 to
  171.7 um), where the intake takes it, and prefetch over its east half (x = 175.7 to
  226.7 um), so the data flows from west to east across the column's north end.
- Feedback (44 pins) is on the west edge at the mouth of the channel between slices 0 and 1,
  and AHB-Lite, ``clk_core``, ``rst_core_n`` and the test pins (212 pins) on the south edge
  under the column. These keep release 1.1's shapes, as in the L, so the chip's routes to
  them are the same for both outlines.
- Nothing is on the east edge.

Wire lengths
~~~~~~~~~~~~

The slice's port budgets assume links of 230 to 270 um at the top (section Port budgets).
In the routed rectangle every net on a slice pin is shorter: the longest is 130.7 um (a
feedback link of slice 0), and the longest replay link 90.4 um, against 121.6 um and 80.2 um
in the L (``make link-lengths-top``, repeaters counted as the ends of a net). Slice 3's
links no longer take the corridor, and its replay links are 35.3 um at most. The
first-prefetch path keeps its cycles: the replay flop in the slice, one wire to the issue
stage, the merge and duplicate filter, and the prefetch register, which now stands under the
north edge beside its pins.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid is the L's script over the rectangle: M1 and M2 rails, M5 and M6 straps over every
top-level row, M7 over everything joined to the slices' M6 pins, and M8 and M9 as in the L.
The 50 um bump array (section Power grid and IR drop) gives 14 VDD and 14 VSS bumps on the
rectangle, whose feed points are generated from its routed DEF
(``signoff/tpf_top_rect.bumps.toml``).

Clock tree
~~~~~~~~~~

``clk_core`` enters on the south edge under the spine between the ring banks, at the L's
position, and the tree is built by the L's scripts. The spine runs up the column and taps
the four slice clock pins across their keep-outs and the top's own tree. Since slice 3 now
faces the column, no tap runs along the south margin and up a channel, and the slices' clock
pins are reached 157 to 165 ps after the root at SS in the flow's final report, against 198
to 208 ps in the L. The top's registers are balanced against the slices' internal insertion
delay from their timing views, and flat timing is the judge.

Power
-----

The SRAMs draw about two thirds of the engine's power, and their figure is the stated one,
whatever their activity: each macro is charged its Liberty power (about 2.4 mW at 850 MHz,
2.8 mW at 1 GHz, almost all of it the clock pin's 2.69 pJ a cycle) plus the adders up to the
stated figures. Their clocks are not gated, since the Liberty's clock-pin charge is the
abstract model's and the stated figure stands for each macro at any activity. The rest, the
standard cells, is where power is recovered.

Power is measured by sign-off's power check at TT on the workload run, over the workload's
sustained window only (from the bench's ``workload_start_ns`` to its ``workload_end_ns``, 4,000
``clk_core`` cycles), so that reset, the ring sweep and the drain are not averaged in. A
level's standard-cell power is sign-off's ``power_mw`` less its ``macro_power_mw``. At the
top the slices are macros, charged their own run's power, so the engine's figure is the
top's plus four times the slice's.

Measurement
~~~~~~~~~~~

Release 1.2's layouts, measured over the window (``runs/power_1v2.rst``), drew 29.80 mW of
standard cells in the engine at 850 MHz and 34.78 mW at 1 GHz. A slice's 5.68 mW (850 MHz)
split into 1.53 mW of clock tree, 3.36 mW of sequential cells and 0.78 mW of combinational
logic. A flop on a free-running clock draws about 1.0 uW whatever it loads (1.2 uW at
1 GHz), and a gated one 0.03 uW. A slice held about 5,040 flops, of which 1,824 were behind
clock gates, and the top about 4,620, of which 1,320 were. The register groups that drew
most loaded in few cycles of the window:

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - flop power at 850 MHz
     - share of cycles it loads
   * - page table offsets, a slice
     - 720
     - 0.71 mW
     - 1.6%
   * - close update queue, a slice
     - 408
     - 0.42 mW
     - 6.2%
   * - fine queue, a slice
     - 248
     - 0.25 mW
     - 5.1%
   * - close buffer, a slice
     - 216
     - 0.22 mW
     - 6.2%
   * - slice BIST engines
     - 242
     - 0.25 mW
     - 0
   * - collars' bypass registers, a slice
     - 196
     - 0.20 mW
     - 0
   * - walkers, top
     - 600
     - 0.61 mW
     - open 10.8% of cycles with a busy-based enable
   * - close buffer tails, top
     - 208
     - 0.21 mW
     - 5.6%

The measurement estimated the gain of gating the slices' queues and the page table's
offsets alone at 7.2 mW of the engine (9.7 mW with the leaf clock behind them), more than
the fifth asked for, and the test logic and the top's groups at about 3 mW more.

Results
~~~~~~~

One round of gating met the target in both grades (``runs/power_1v3.rst``). Over the
workload window at TT:

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz, 1.2
     - 850 MHz, 1.3
     - 1 GHz, 1.2
     - 1 GHz, 1.3
   * - slice, ``power_mw``
     - 16.55 mW
     - 13.63 mW
     - 19.53 mW
     - 16.09 mW
   * - top with its slices, ``power_mw``
     - 83.35 mW
     - 69.08 mW
     - 98.19 mW
     - 81.88 mW
   * - standard cells, slice / top
     - 5.68 / 7.09 mW
     - 2.75 / 4.53 mW
     - 6.64 / 8.21 mW
     - 3.20 / 5.67 mW
   * - standard cells, engine
     - 29.80 mW
     - 15.53 (47.9% lower) mW
     - 34.78 mW
     - 18.46 (46.9% lower) mW

In a slice the sequential group fell by two thirds and the clock tree by 44%. The
combinational group and leakage stayed, since no switching logic was removed and threshold
voltage was left alone. Each configuration holds its level's figure as a sign-off goal, and
``make power-target`` holds the engine's standard-cell power at least 20% below release
1.2's (``runs/power_1v2.csv``).

The goals leave about 0.2% of margin, and release 1.7's first layout of the mended slice put
18 more leaf buffers on free-running branches than release 1.6's, 0.09 mW more a slice. The
slice's tree therefore takes BUFx6f as well as BUFx12f at its leaves, in
clusters of up to 30 sinks within 60 um. The leaves on free-running branches switch every
cycle, and a BUFx6f draws about half of a BUFx12f's internal power there.

Not done
~~~~~~~~

- The SRAMs' clocks are not gated, since the stated figure stands for each macro whatever
  its activity, and their Liberty's clock-pin charge is the abstract model's.
- Threshold voltage is timing work here, not power: at TT an LVT cell leaks 1 to 2 nW more
  than its RVT twin, so the 850 MHz top's LVT cells are worth under 10 uW.
- Registers that load in most cycles of traffic stay on free clocks (see below), and so do
  the issue stage's output register and input buffer heads, whose gating would hold
  ``pf_line`` while ``pf_valid`` is low, where release 1.2 shows the next line.

Clock gates
~~~~~~~~~~~

Most of the engine's registers load in few of the cycles in which they are clocked, so the
RTL gates their clocks. Every gate is an instance of ``tpf_clock_gate``, which wraps the
kit's ``ICGx1_ASAP7_75t_R``, and synthesis keeps each one. A gate serves a group of at least
28 flops, well above the eight at which a gate pays for its own clock pin. In release 1.3's
synthesis the slice had 83 gates with 4,146 of its 5,040 flops behind them, and the top 77
with 3,458 of its 4,628.

A gate's enable covers every cycle in which its registers can change, and may open in more.
Where it may open in more, the registers keep their load muxes, so a gate that opens without
a load changes nothing. Where the enable is the load itself, the gate is the load enable and
the mux is left out, as in the issue stage's filter slots. That is so for the trigger
registers, the link buffer tails, the feedback link registers, the configuration transfer
register and the core's configuration copy and access registers. Every port and specified
register has the same value in every cycle as without the gates.

We take each enable from flops, or from a slice pin through a gate or two, never from the
late logic that decides the load itself. Where the load waits for a late result (the page
compare, the arbiter's grant, the fine lookup from the pins), the enable uses an early cover
of it instead:

- The offsets and count of a page table entry load on an open or an append, which wait for
  the 34-bit page compare. Their gate opens for the entry that an open would take and for
  valid entries whose low eight page bits match the observation.
- A queue entry changes on a push that writes it or moves a full queue, or on a pop. Its gate
  takes ``may_push`` and ``may_pop``, which leave out the page compare's ``coarse_valid`` and,
  where they can, the fine lookup pins and the grant.

Registers with a synchronous reset have their gate open while that reset is asserted, with
the same reset signal in the enable (``!rst_n``, ``!rst_n || quiesce`` for the walkers,
``!crossing_rst_n`` for the core access registers). Every gate takes ``scan_en`` on its test
enable, so all gates are open while the chains shift. In capture the gates follow their
functional enables.

Gated groups
^^^^^^^^^^^^

Flops are counted in release 1.3's synthesized netlist. Duty is the share of cycles in which
the gate is open in the testbench's sustained workload, slice 0 for the slice. Release 1.6
adds a budget register of 4 flops to each walker, behind the walker's gate, a forced close
register of 56 flops for each slice in the sequencer, ungated with a load enable, one
ungated flop in the AHB-Lite slave, and the forced bit to each entry of the slice's close
buffer.

.. list-table:: Slice
   :header-rows: 1

   * - module
     - registers
     - gates
     - flops
     - enable
     - reset
     - duty
   * - ``tpf_page_table``
     - ``page_q`` of each entry
     - 12
     - 408
     - ``opened[e]``
     - none
     - 0.4 to 0.5%
   * - ``tpf_page_table``
     - ``position_q`` of each entry
     - 12
     - 192
     - ``position_here``
     - none
     - 0.4 to 0.5%
   * - ``tpf_page_table``
     - ``offset_q``, ``count_q`` of each entry
     - 12
     - 768
     - ``obs_valid_q && (target[e] || (valid_q[e] && page_q[7:0] == obs_page_q[7:0]))``
     - none
     - 2.7 to 4.2%
   * - ``tpf_close``
     - close buffer entries
     - 4
     - 216
     - entry of ``may_push = (obs_valid_q && full) || sending``, ``may_pop = close_valid``
     - none
     - 0 to 23%
   * - ``tpf_close``
     - close update queue entries
     - 4
     - 408
     - entry of ``may_push`` as above, ``may_pop = close_eligible``
     - none
     - 0 to 22%
   * - ``tpf_index``
     - coarse queue entries
     - 2
     - 132
     - entry of ``may_push = obs_valid_q && obs_miss_q && !(banks_free && !coarse_head_valid)``,
       ``may_pop = banks_free && coarse_head_valid``
     - none
     - 0.3 to 3.9%
   * - ``tpf_index``
     - fine queue entries
     - 4
     - 248
     - entry of ``may_push = fine_take && (fine_head_valid || !fine_eligible || coarse_possible)``,
       ``may_pop = fine_head_valid && fine_eligible``
     - none
     - 0.2 to 7.2%
   * - ``tpf_index``
     - feedback queue entries
     - 4
     - 112
     - entry of ``may_push = fb_valid_q``, ``may_pop = feedback_eligible``
     - none
     - 1.2 to 9.7%
   * - ``tpf_replay``
     - page, confidence and depth of each slot
     - 12
     - 456
     - ``loading``
     - none
     - 0.05 to 2.9%
   * - ``tpf_replay``
     - offset list and count of each slot
     - 12
     - 768
     - ``loading || emitting``
     - none
     - 0.15 to 5.4%
   * - ``tpf_bist_slice``
     - the four March engines
     - 1
     - 242
     - ``bist_start || bist_sel_q || !rst_n``
     - open
     - 0
   * - ``tpf_sram_collar``
     - ``bypass_q`` of the four collars
     - 4
     - 196
     - ``test_mode``
     - none
     - 0

An entry's gate in ``tpf_drop_queue`` opens on ``may_pop`` or when ``may_push`` can write it
(every entry of a full queue, else the entry above the top), and the last entry's only on
``may_push``, since a pop fills it from itself.

.. list-table:: Top
   :header-rows: 1

   * - module
     - registers
     - gates
     - flops
     - enable
     - reset
     - duty
   * - ``tpf_issue``
     - ``line_q`` of the 33 filter slots
     - 33
     - 1,320
     - ``staging[s]``
     - none
     - 1.4 to 16%
   * - ``tpf_issue``
     - ``tail_data`` of the four input buffers
     - 4
     - 176
     - ``push``
     - none
     - 12 to 17%
   * - ``tpf_history``
     - ``head_data`` and ``tail_data`` of the four close buffers
     - 8
     - 416
     - ``tail_valid || in_valid``, ``push``
     - none
     - 5 to 6%
   * - ``tpf_history``
     - ``trigger_page_q``, ``trigger_position_q`` of each slice
     - 4
     - 184
     - ``trigger_load[s]``
     - none
     - 2.4 to 3.0%
   * - ``tpf_history``
     - each walker
     - 12
     - 600
     - ``busy || depth != 1 || (trigger_any && free_lowest[w]) || !rst_n || quiesce``
     - open
     - 0 to 48%
   * - ``tpf_intake``
     - ``fb_link_set_q``, ``fb_link_tag_q``, ``fb_link_kind_q``
     - 1
     - 28
     - ``fb_send``
     - none
     - 28%
   * - ``tpf_core_regs``
     - seven event counters (opened to feedback)
     - 7
     - 224
     - event register not zero, ``|| !rst_n``
     - open
     - 5 to 35%
   * - ``tpf_core_regs``
     - ``cfg_ctrl_q``, ``cfg_source_mask_q``, ``cfg_walk_budget_q``
     - 1
     - 71
     - ``cfg_take || !rst_n``
     - open
     - 0
   * - ``tpf_core_regs``
     - ``access_addr_q``, ``access_write_q``, ``access_wdata_q``, ``access_rdata_q``,
       ``access_error_q``
     - 1
     - 43
     - ``(access_req_sync && !access_ack_q) || !crossing_rst_n``
     - open
     - 0
   * - ``tpf_ahb_regs`` (``hclk``)
     - ``ctrl_q``, ``mask_lo_q``, ``mask_hi_q``, ``budget_q``
     - 1
     - 71
     - ``state_q == DECODE || !rst_n``
     - open
     - 0
   * - ``tpf_ahb_regs`` (``hclk``)
     - ``cfg_data_q``
     - 1
     - 71
     - ``cfg_send``
     - none
     - 0
   * - ``tpf_bist_top``
     - controller state and ``cycles_q``
     - 1
     - 28
     - ``start || state_q != IDLE || !rst_n``
     - open
     - 0
   * - ``tpf_bist_top``
     - the two ring engines
     - 1
     - 148
     - ``march_start_q || bist_sel_q || !rst_n``
     - open
     - 0
   * - ``tpf_sram_collar``
     - ``bypass_q`` of the two ring collars
     - 2
     - 78
     - ``test_mode``
     - none
     - 0

Three groups hold a value while idle where they used to follow their inputs. Nothing reads
them in that state, so no port or specified register sees the difference:

- An idle walker's position, distance and stop flags, until it can start. Its depth is
  kept exact, because the fine lookup flops load it in every cycle and drive it to the
  slices.
- An empty close buffer head in the sequencer. The issue stage's input buffer heads stay on
  the free clock, because an empty head reaches ``pf_line`` through the prefetch register.
- The BIST engines' byte mismatch register, which followed the functional read data
  between runs.

Registers that load in nearly every cycle of traffic stay ungated: the port and link input
registers, the index pipeline's operand registers, the fine lookup flops, the replay output
buffer and the accepted and trained counters. The AHB-Lite read data register (32 flops on
``hclk``) also stays on its free clock, in the block of the transfer state machine.

Timing of the enables
^^^^^^^^^^^^^^^^^^^^^

A gate's clock arrives ahead of its registers' clocks by the depth of the tree behind it, so
its enable must settle earlier than a data input. On the synthesized netlists with ideal
clocks, the new enables keep at least 489 ps (850 MHz) and 313 ps (1 GHz) of setup slack in
the slice, and 503 ps and 327 ps at the top, more than the replay slots' gates had before
(377 ps and 201 ps). The slice's BIST gate, which takes ``rst_n`` from its pin, keeps 360 ps
and 274 ps. The top's enables that come from slice outputs (``trig_valid``, ``close_valid``,
``rpl_valid``) are not judged there, since the slice has no timing view before its layout.
By the link budgets they arrive within about 700 ps (850 MHz) and 600 ps (1 GHz), through
one or two gates.

Cells and layers
----------------

Synthesis maps to RVT cells, and repair may use LVT and SLVT cells. SLVT cells stay under
25% of each level's placed standard cells (fill, decap and taps excluded), counted for
``tpf_slice`` and ``tpf_top`` separately. The slice routes on M1 to M6, the top on M1 to M7.

Test
----

- Scan: 12 chains in each slice and 12 at the top, none longer than 500 flops. At about 4,300
  flops a slice's chains hold about 360 each. Chains 0 to 10 at the top hold its ``clk_core``
  flops and chain 11 its ``hclk`` flops. Flops are swapped to scan flops after the floorplan
  and stitched by location after the first global placement.
- Scan routes leave the south edge. They reach slices 0 and 1 up the column, and slices 2
  and 3 along the south margin and up the channel between them. No test route crosses the
  notch.
- ``scan_en`` gets a buffer tree of its own. Clock gates are transparent while ``scan_en`` is 1.
  In the 850 MHz grade the flow sizes that tree for transition only, and in the built design
  it is a chain of buffers of about 2.2 ns at SS, which the falling-edge launch covers. The
  1 GHz grade's flow bounds it at 1.0 ns from its port (section Speed grades).
- Memory BIST runs March C- (10 operations a word) on all 18 SRAMs at once, with a
  controller in each slice and one at the top. The 2048-word banks take 20,480 cycles plus a
  few, under the 25,000-cycle limit. BIST is started and read over AHB-Lite, and the
  sequence from the start is in the interface specification, section Memory BIST.

Speed grades
------------

The engine is built in two speed grades, 850 MHz and 1 GHz, from one RTL and one testbench
(``rtl/`` and ``tb/``), so one verified function serves both, and the 1 GHz grade is reached
by implementation alone. Each grade has its own synthesis, layout, views, sign-off runs and
hand-off set, under ``build/`` and ``build/1ghz/`` (``make GRADE=1ghz``), and a chip takes
one grade's set whole. Release 1.2 introduced the 1 GHz grade; release 1.3 rebuilt both
with the clock gates of section Power.

What stays the same in both grades:

- Every requirement of the statement of work, with ``hclk`` at 500 MHz, scan shift at
  100 MHz, uncertainty 35 ps setup and 8 ps hold, SS at 0.63 V and 100 C, hold also at FF.
- The top's port delays (470, 530, 590 and 1,000 ps), which are the cache's and the fabric's
  own delays and do not scale with the grade.
- The 60 ps margin on every SRAM path, SLVT at most 25% of each level's cells, the drop
  shares (0.6% in the slice, 1.4% at the top), the layers, 12 chains of at most 500 flops
  per instance and at the top, BIST within 25,000 cycles, one observation a cycle and the
  first prefetch within 14 cycles.
- The outline: the same L (462.118 x 228.560 um), the same slice rectangle (104.706 x
  98.280 um) for all four instances, 10 um channels, and the top's pins where release 1.1
  has them, so that either grade drops into the same place on the chip. Each grade's top
  LEF has release 1.1's SHA-1 (``make handoff-check``).
- The reset bounds of one ``hclk`` period (2,000 ps), which do not depend on ``clk_core``.

Figures derived from the period are derived again by the same rules:

.. list-table::
   :header-rows: 1

   * - figure
     - rule
     - 850 MHz
     - 1 GHz
   * - ``clk_core`` in ``func`` and ``bist``
     -
     - 1.176 ns
     - 1.000 ns
   * - slice input into a flop (``obs_*``, ``fb_*``, ``pos_*``, ``cfg_*``, ``bist_start``)
     - 200 ps outside plus half of (period - 35 - 200 - 50), to 10 ps
     - 650 ps
     - 560 ps
   * - slice input into logic (``rst_n``, the ready inputs, ``fine_*``)
     - 200 ps outside plus half of (period - 35 - 200 - 600), to 10 ps
     - 370 ps
     - 280 ps
   * - slice output from a flop
     - 180 ps outside plus half of (period - 35 - 180 - 70), to 10 ps
     - 630 ps
     - 540 ps
   * - scan ports in ``func`` and ``bist``, both levels
     - a fifth of the period
     - 235 ps
     - 200 ps
   * - crossing bound from the held registers of each handshake
     - one core period, without clock latency
     - 1,176 ps
     - 1,000 ps
   * - macro power adder in the drop analysis
     - stated power scaled by 1000/850, less the Liberty figure at the grade's clock
     - 0.6 mW (256x64), 2.6 mW (2048x39)
     - 0.8 mW, 3.1 mW

The rules are those of the port budget section: each side of a slice link gets its own
estimate and half of what is left of the period less setup uncertainty. At 1 GHz ``rst_n``
keeps 685 ps inside the slice against the 600 ps it needs, where the 850 MHz budget of
370 ps would have left it 595 ps. The 256x34 stays at its Liberty figure (2.82 mW at
1 GHz), which is above its scaled 2.35 mW.

What the 1 GHz grade changes in the implementation, each from the paths of a run before it:

- Synthesis and repair run at 1.000 ns. The slice meets timing with the 850 MHz grade's
  settings, macro positions, pins and clock tree. Both grades hold the core to release
  1.2's 102.546 x 96.120 um, since the rule gives a larger one for the gated netlist
  (54.08% starting utilization at 850 MHz, 54.21% at 1 GHz). The slice's flow mode bounds
  its SRAM paths at the period less uncertainty and the 60 ps margin, because the gated
  registers' later branches left the index SRAMs' inputs at 58.9 ps.
- The top's pins are release 1.1's shapes, taken from its routed DEF
  (``flow/tpf_top/pins_1v1.tcl``), because the pin placer put the south and west pins of
  the new netlist elsewhere within their edge regions.
- The flow's mode bounds the paths into and out of the ring banks at the period less setup
  uncertainty and the 60 ps SRAM margin (905 ps), since repair otherwise aims at 10 ps on
  every path and left a walker's address path at 43.9 ps.
- Useful skew at the top. The ring banks are clocked one buffer stage ahead of the
  registers, since at 1.000 ns their read paths to the walkers and the fine lookup had
  37 ps less than the paths into them. The core reset synchronizer's second stage is also
  clocked one stage early, because it gates ``obs_ready`` and ``fb_ready``, whose budgets
  count from the mean arrival over both levels' registers (flat timing read +0.8 ps), while
  its only path in comes from the first stage beside it.
- ``scan_en`` is bounded in the flow by a ``set_max_delay`` of 1.0 ns from its port, with its
  hold left to the shift and capture modes, so that repair builds it as a buffer tree: 10
  cells and 552.7 ps from the top's port to the latest scan flop in a slice in release 1.2.
  Since release 1.3 the 850 MHz grade's flow bounds it too, and it is a tree in both grades
  (10 cells and 496.7 ps at 850 MHz, 15 cells and 621.0 ps at 1 GHz).
- Cell mix: RVT and LVT, as in the 850 MHz grade, and no SLVT at either level. Synthesis maps
  RVT first and takes LVT where the period needs it, and repair swaps further cells to LVT.
  LVT cells are 16.2% of the slice and 25.9% of the top at 1 GHz, against 1.6% and 16.4% at
  850 MHz (``make targets-slice``, ``make targets-top``).
- Clock tree and skew budget: the same tree settings (40 ps skew bound, 50 ps slew aim, M5
  wires) in both grades. Over both levels ``clk_core`` reaches the registers from 354.6 to
  475.7 ps at SS in the 1 GHz grade, against 362.7 to 464.1 ps at 850 MHz; the clock gates'
  branches widen both spreads.
- Power over the workload window: 81.9 mW for the whole engine at TT (16.1 mW a slice),
  against 69.1 mW at 850 MHz, and a drop of 0.792% at the top and 0.436% in the slice.

The 1 GHz grade's runs are recorded in ``runs/grade_1ghz.rst``.

Verification
------------

The protocol between the slices and ``tpf_history`` (open and position, close, trigger, fine
lookup, replay) and the slice's bank pipeline are model-checked in Murphi at their smallest
colliding size (``make model``), before their RTL. The testbench is written from the
interface specification, independently of the RTL, with a reference model as its scoreboard.
Its runs are described in the verification notes.

Risks
-----

- Polygon die support across synthesis, placement, routing and sign-off is untried here. The
  fallback is a rectangular die of the bounding box, with hard placement and routing
  blockages over the notch, and pins on the notch edges.
- The index compare path crosses two collars and the first-prefetch paths cross four. Both
  are placed first and timed at every floorplan change.
- The SRAM timing and power figures come from typical-only views. Every margin on an SRAM
  path is therefore an estimate until a slow-corner model exists.
- A flop count well above 4,300 widens the slice and the die, as given above.
