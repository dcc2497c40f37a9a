032 Mended RTL: the release top on release 1.1's pins, and every name signed off
================================================================================

Run 031 laid the mended RTL out and signed off the three slice names; this
run finishes the tops. The build folder began empty on 2026-12-22 (a new
machine), and everything was rebuilt from committed files at 7586254 on
8 threads: ``make gds-rop_slice views gds-rop_top``, ``make respin`` and
``make GRADE=1100 gds-rop_slice views gds-rop_top`` each took about six
minutes, and every flow figure equalled run 031's. Two faults then showed
and were mended in the same folder, and the levels they touch were laid out
again; the sign-off runs below are each whole and under the release bars,
at the commit named.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - found by
     - mend
   * - the mended RTL's new layout moved 1,377 of the top's 1,412 pins, by
       up to 85 um, so a chip wired to release 1.1 would need new wiring,
       and the grade's pin table no longer matched the release
     - ``make pins-compare-release`` failed
     - the release top takes every pin's layer and rectangle from the pin
       table of release 1.0.1's abstract, as the grade does (335e8d2); the
       scripts of the own checks that read the settings give them the flow
       folder (a23d29c)
   * - on that base, Change 2's INVx1 after the reject register drove about
       127 um to the flag logic (0.43 ns of slew at SS), and the STATUS word
       decode's NOR2x1 drove about 74 um (0.52 ns), over the 0.32 ns limit
     - ``rop_top_respin``'s whole run failed electrical on three pins
     - a BUFx2 spare beside the INVx1 and one midway on the decode, so
       Change 2 takes 26 of 30 spares (85e5d5e); a buffer midway on the
       reject net left 0.44 ns at its input and was not kept
   * - revision B's top frozen table named the old base's read-path net
       (``net44946``), then the new base's (``net41600``); the respin stage
       renames a base net that the change cuts (``respin_net41600``), so
       the entry matched nothing
     - frozen failed on an unmatched entry, twice
     - the entry is dropped; the change's own ``respin_*`` entry covers
       the net (594859d)

Flow figures after the mends: the release top +28.87 ps setup, +10.06 ps
hold (+14.47 and +11.50 with free pins). Revision B's respin stage reports
-223.61 ps of setup on a ``ctl_clk`` to flag path: it reads the base's
constraints, which time that path in one cycle, where revision B's give it
two; the sign-off, under revision B's constraints, finds the setup met.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - name
     - commit
     - verdict
     - figures
   * - ``rop_slice``
     - 7586254
     - SIGNOFF PASS, 29 checks, 725 s
     - setup +39.3 ps, hold +13.7 ps, 84.65 mW, IR 0.80%, mutants 28 of 30
       and 20 of 20, lines 99.5%, branches 99.5%, port registers 7.6 ps
       from the mean clock arrival
   * - ``rop_top``, ``--record --only`` bench, size, placement, routing,
       slack, exceptions, power, goals
     - 335e8d2
     - record renewed (23 figures)
     -
   * - ``rop_top``
     - a23d29c
     - SIGNOFF PASS, 30 checks, 2,515 s
     - setup +32.7 ps, hold +9.8 ps, 409.73 mW, IR 1.50%, mutants 29 of 30
       and 18 of 20, lines 99.2%, branches 98.3%, port registers 20.8 ps
       from the mean clock arrival
   * - ``rop_slice_respin``
     - a23d29c
     - SIGNOFF PASS, 30 checks, 674 s
     - setup +38.6 ps, hold +13.7 ps, 84.65 mW, IR 0.80%
   * - ``rop_top_respin``, ``--record --only`` as above, then ``power``
     - a23d29c
     - record renewed (23 figures, then power 409.74 mW)
     -
   * - ``rop_slice_1100``
     - a23d29c
     - SIGNOFF PASS, 29 checks, 702 s
     - setup +31.9 ps, hold +8.8 ps, 89.83 mW, IR 0.85%, port registers
       8.9 ps from the mean clock arrival
   * - ``rop_top_1100``, ``--record --only`` bench, size, placement,
       routing, slack, exceptions, then ``power``
     - a23d29c
     - record renewed (21 figures, then power 435.77 mW)
     -
   * - ``rop_top_respin``
     - 85e5d5e
     - stopped after frozen failed on the unmatched net entry
     -
   * - ``rop_top_respin``
     - 594859d
     - SIGNOFF PASS, 31 checks, 2,641 s
     - setup +30.7 ps, hold +9.8 ps, 409.74 mW, IR 1.50%, mutants 29 of 30
       and 18 of 20, lines 99.2%, branches 98.3%, port registers 20.8 ps
       from the mean clock arrival
   * - ``rop_top_1100``
     - 594859d
     - SIGNOFF PASS, 30 checks, 2,753 s
     - setup +20.3 ps, hold +5.9 ps, 435.77 mW, IR 1.59%, mutants 29 of 30
       and 18 of 20, lines 99.2%, branches 98.3%, port registers 37.7 ps
       from the mean clock arrival (limit 45.45 ps)

Verdict lines of the whole runs, as printed:

.. code-block:: text

   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rop_slice_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_top_respin: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rop_slice_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

An earlier whole ``rop_top_respin`` run, on the base before the two spare
buffers, failed electrical (the three pins above) and frozen, and was
stopped.

Own checks
----------

Run in the same folder after the sign-off runs that they read, each
passed:

* release: ``layout-checks`` (flat timing below, clock report, SLVT
  share) and ``layout-checks-respin`` (flat func setup +33.29 ps at SS,
  hold +9.86 ps at FF); ``scan-shift`` and ``xcheck`` of both levels and
  ``respin-xcheck``; ``routedcheck`` of both levels; ``picture`` of both
  levels; ``views-compare`` (revision B's top Liberty within 3.27 ps of
  revision A's at SS, 1.95 ps at TT, 1.39 ps at FF, ``quad_ready``
  0.00 ps); the four final-netlist equivalences (1,709 and 2,967 compare
  points); ``layers`` of both levels (every layer through M1 identical);
  ``spares`` of both levels and revisions; the respin's gate count and
  scan shift (``make respin``).
* grade: ``grade-files-check``, ``pins-compare-release`` (0 differences
  over 1,414 pins and 1,590 shapes), ``scan-shift``, ``xcheck``,
  ``routedcheck``, ``picture``, ``equivalence`` and ``spares`` of both
  levels, ``index-reads`` and ``latency``.Then ``layout-checks``: flat func setup +24.50 ps at SS and
  hold +6.65 ps at FF, SLVT 4.8% of the slice's cells and 12.8% of the
  top's.

The first ``pins-compare-release`` failed on the free-pin release top, as
above; ``routedcheck-rop_top`` failed once on the release top's settings,
before a23d29c, and passed after.

The flat clock report gives ``clk`` a mean insertion of 436.18 ps at SS
(423.57 to 470.43 ps), 326.81 ps at TT and 265.91 ps at FF
(``make clock-report`` at the three corners); release 1.1's read 404.47 ps
at SS.

.. code-block:: text

   PASS flat func  slow setup    33.49 tns       0.00  hold    34.35 tns       0.00  across slices setup    98.23 hold    74.05  ps, propagated clocks
   PASS flat func  fast setup   237.66 tns       0.00  hold     9.86 tns       0.00  across slices setup   307.76 hold    33.08  ps, propagated clocks
   PASS flat shift slow setup  5145.32 tns       0.00  hold    34.35 tns       0.00  across slices setup  5634.28 hold    74.50  ps, propagated clocks
   PASS flat shift fast setup  5556.65 tns       0.00  hold     9.86 tns       0.00  across slices setup  5807.14 hold    32.32  ps, propagated clocks
   PASS slvt rop_slice      0 of  36043 cells   0.0%        0.0 of    5932.0 um2   0.0%  limit 28% of cells
   PASS slvt rop_top        0 of  95977 cells   0.0%        0.0 of   14029.4 um2   0.0%  limit 28% of cells
   respin gates: rop_slice gates 5 of 30, rewired cells 1, added, removed or resized 0
   respin gates: rop_top gates 26 of 30, rewired cells 1, added, removed or resized 0

What this run is not
--------------------

The six verdicts were reached one name at a time in one build folder, with
the commits above in between; each sign-off run was whole and every input
it read is unchanged at the head of the run. No clean ``make signoff`` or
``make signoff-1100`` of a single commit was run, and ``make drc-draws``,
``make handoff`` and the placed IR estimates were not run on these layouts.
A clean-clone CI run of 594859d passed 14 of 14 steps in 815 s.
