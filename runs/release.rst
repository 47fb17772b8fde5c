Release 1.0
===========

Release 1.0 is commit ede74b4. In a fresh clone of it, with an empty ``build/``,
``make signoff SIGNOFF_FLAGS=--release`` rebuilt both levels, ran sign-off's release bars on
each, and ran every own check. It passed in 87 minutes on 8 threads:

::

    SIGNOFF PASS tpf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tpf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff passed: SIGNOFF PASS tpf_slice, SIGNOFF PASS tpf_top, own checks pass

Both reports carry ``"release": true``. The lock check compared the locked limits and
passed at both levels, and the record check passed (19 and 20 figures). Nothing was
pending. The figures equal those of ``make_signoff.rst``, since the layouts are the same
stage for stage.

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` ran on the clean-checkout build of the same
commit (the ``make signoff`` clone of 93fa33a, brought to ede74b4, whose later commits
change no design file). Views were written in 21 s and checked in 2 minutes:

- LEF: 462.118 x 228.560 um, equal to the DEF's bounding box; no obstruction in the
  notch; 354 pins equal to the DEF in name, direction, layer and shape (west 44, south
  212, notch east-facing 50, notch north-facing 46); VDD and VSS with 85 M9 straps each.
- GDS in KLayout: one top cell, four ``tpf_slice`` instances, nothing drawn in the notch.
  The 18 SRAMs are empty cells by name, since the kit has no layout for them.
- Liberty: ``tpf_top`` has 352 pins at each corner, ``tpf_slice`` 428.
- SDC: each mode's self-contained SDC gives the same slack as the project's constraints
  on the routed top (func setup +111.8 ps, shift setup +645.4 ps, hold +29.6 ps).
- Arcs of the top's Liberty against flat timing, worst difference 0.7 ps (SS), 0.5 ps (TT),
  0.5 ps (FF):

.. list-table::
   :header-rows: 1

   * - port
     - check
     - Liberty, SS
     - flat, SS
   * - ``obs_valid``
     - setup / hold
     - -16.1 / 145.9 ps
     - -16.1 / 145.9 ps
   * - ``pf_valid``
     - clock to output, late / early
     - 605.8 / 514.0 ps
     - 605.1 / 514.3 ps
   * - ``fb_valid``
     - setup / hold
     - -38.4 / 165.9 ps
     - -38.4 / 165.9 ps
   * - ``hsel``
     - setup / hold
     - 157.9 / -12.4 ps
     - 157.9 / -12.4 ps
   * - ``hrdata[0]``
     - clock to output, late / early
     - 241.5 / 197.2 ps
     - 241.1 / 197.2 ps

Each hand-off check rejected its bad case.

Open
----

- The drop share holds only with the 50 um bump array stated in the integration notes.
- Hold at FF is thin (+8.6 ps in the slice, +9.6 ps at the top, on scan paths).
- SRAM figures rest on typical-only views; DRC runs on sampled windows.
- ``scan_en``'s fan-out is a buffer chain of about 2.2 ns at SS, met only with the
  falling-edge launch.
- The macro's Liberty leaves out exceptions given with ``-through`` or ``-to``.
