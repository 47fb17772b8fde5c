Building and sign-off
=====================

Every view of the engine rebuilds from the committed files. ``build/`` may be a link to a
folder outside the checkout.

Continuous integration
----------------------

The test command, which CI runs through ``.ci/run`` on a clean checkout with an empty
``HOME``, is ``make ci``. It runs its lanes side by side at pinned thread counts and prints
each step's time and one line of totals:

- sign-off's lock, design, bench, coverage and mutant checks on the 850 MHz top;
- the slice's synthesis and global placement with its gates, its placed netlist proved
  equal to the RTL, and sign-off's early check;
- the synthesis and early check of the L top and of the rectangle;
- for the 1 GHz grade, the lock, design and bench checks of both levels, the slice through
  global placement with its floorplan and constraint gates, and the early check of both
  levels;
- the project's function checks on the RTL at both grades' clocks: the crossing matrix with
  the held write after both resets, the directed tests' bad cases, the mutant kills, the
  prefetch port in a core reset, the walk budget sweep, ``REPLAY_STREAMS`` at 4 and 12 and
  the close ring test, each with its bad case;
- the reset-as-data check on both grades' synthesized tops, and the AHB-Lite slave's
  split-decision simulation.

Sign-off
--------

.. code-block:: text

   make signoff                          # both grades and the rectangle side by side
   make signoff GRADES=1ghz              # one lane alone (850, 1ghz or rect)
   make signoff SIGNOFF_FLAGS=--release  # with sign-off's release bars
   make signoff RESUME_FROM=flat_timing  # from one step, on a build whose earlier steps passed

Each grade is rebuilt from synthesis to GDS, signed off level by level, and checked by the
project's own scripts on its sign-off netlists: scan shift through all 60 chains, BIST and
the crossing matrix on the assembled netlist, the four-state reset check, the port
transcripts against release 1.2's RTL, flat timing of both levels in every mode at SS and
FF with clock arrival and ``scan_en``, the targets, the feed points, the drop outside the
top column and the engine's power against release 1.2's. Then the grade's hand-off views
are written and checked, the L's top LEF against release 1.1's SHA-1 and every view against
its record (release 1.8's, written from one build of the release by ``make
views-sha1-record VIEWS_BUILD=...``).

The rectangle runs as a third lane. Its top is laid out once the 850 MHz slice's views
exist, signed off once that slice's sign-off has passed, and given the checks that read its
layout, with its slice views compared with the 850 MHz grade's. A lane stops at its first
failure without stopping the others, and the run ends with each lane's verdict. A level
with rows in ``signoff/pending`` runs without the release bars and ends open. Rows of own
checks are keyed by check, outline and grade (``flat_timing@rect-850``).

The layouts run at 8, 6 and 4 threads (850 MHz, 1 GHz, rectangle), since they repeat
exactly only at a fixed count, and sign-off at 5, 5 and 4. A step starts only when its
threads fit beside those of the running steps on the machine's cores (``CORES``, ``nproc``
by default). The gate delays a step and never changes its thread count.

Make targets
------------

Each grade builds alone with ``GRADE`` (``850`` by default, or ``1ghz``), in ``build/`` or
``build/1ghz/``, and the rectangle with ``OUTLINE=rect`` in ``build/rect/``, from the
850 MHz slice in ``build/`` (it builds no slice of its own).

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make synth-slice``, ``make views-slice``, ``make synth-top``, ``make route-top``
     - synthesis, layout and views of one level
   * - ``make path-classes-slice``, ``make path-classes-top``
     - the worst setup path of each class at a stage (``CLASS_STAGE=3_place``)
   * - ``make checks-slice``, ``make checks-top``, ``make xcheck``, ``make port-transcripts``,
       ``make power-target``
     - the project's own checks on the layouts and the RTL
   * - ``make port-transcripts-record``
     - the port transcripts of the bench's runs as a record for later releases
       (``PORT_AGAINST`` compares with one)
   * - ``make directed-cases``, ``make mutant-kills``, ``make crossing-matrix``,
       ``make crossing-held-write``, ``make pf-reset``, ``make walk-budget``,
       ``make replay-streams``, ``make close-ring``, ``make reset-data``, ``make reset-split``
     - the project's own function checks (Verification)
   * - ``make handoff``, ``make handoff-check``
     - the hand-off views and their checks, in ``build/handoff/``, ``build/1ghz/handoff/``
       or ``build/rect/handoff/``
   * - ``make link-lengths-top``
     - routed length of the slice links and port nets
   * - ``make model``
     - the Murphi protocol models (outside CI)

Earlier releases
----------------

Earlier releases build from their own commits, each in a fresh clone with its own
``make signoff``: release 1.0 is ede74b4, release 1.1 bb513fb (1.0's top with its ECO,
``make eco-top``), release 1.2 176c1b6 (both grades, 1.1's RTL as a patched copy),
release 1.3 a72a943, release 1.4 9b955f1, release 1.5 963114c, release 1.6 be4a672 and release 1.7 b98b10c.
Their records stay in ``runs/``.
