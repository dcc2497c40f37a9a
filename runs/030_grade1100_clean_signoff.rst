030 Grade 1100: one clean run of make signoff-1100 at release 1.1
===================================================================

``make signoff-1100`` ran once from a clean checkout of 8e9d24f (release
1.1) with an empty build folder, on 8 threads, from 10:17 to 12:57 on
2026-12-21. It rebuilt the grade from its RTL (the copy with the respin's
and the grade's patches, synthesis, floorplan, grid, placement, clock tree,
route, both ECO rounds, GDS and views), ran the sign-off command whole on
``rop_slice_1100`` and ``rop_top_1100`` under the release bars, and then the
project's own checks. All 19 steps passed in 9,582 s (2 h 40 min). From
12:05 the release's clean run (run 029) shared the machine with it, during
the top's DRC and the last three steps.

.. code-block:: text

   SIGNOFF PASS rop_slice_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-1100: signoff-rop_slice passed in 1397 s
   SIGNOFF PASS rop_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff-1100: signoff-rop_top passed in 6619 s
   PASS flat func  fast setup   188.92 tns       0.00  hold     3.50 tns       0.00  across slices setup   232.74 hold    13.01  ps, propagated clocks
   PASS flat shift fast setup  5638.84 tns       0.00  hold     3.50 tns       0.00  across slices setup  5822.95 hold    12.10  ps, propagated clocks
   PASS slvt rop_slice   1798 of  35895 cells   5.0%      200.8 of    5885.4 um2   3.4%  limit 28% of cells
   PASS slvt rop_top     9838 of  93772 cells  10.5%     1074.6 of   13838.9 um2   7.8%  limit 28% of cells
   equivalence: rop_top 6_final against its RTL: passed, EQUIVALENT, 2967 of 2967 compare points proven (...), 0 open, exit 0, 30 s
   latency: all 13 quantities equal over 3 runs
   pins: build/grade1100/rop_top/views/rop_top.lef against build/rop_top/views/rop_top.lef: 0 differences from the release's 1414 pins and 1590 shapes of rop_top
   19 passed, 0 failed
   exit 0 after 9582 s

An earlier attempt
------------------

A first clean run of ``make signoff-1100`` from 095cb7c, beside a clean
``make signoff`` of the same commit, ended after 3,241 s with 17 of 19
steps passed. The grade top's sign-off run was stopped by the machine
running out of memory while the release's top sign-off ran beside it, and
``pins-compare-release`` found no abstract of the grade's top, since no
earlier step of the target writes it. 8e9d24f makes that step build the
grade top's views first. The release run of 095cb7c ended with the machine
before its top sign-off had finished. Since then the two products' top
sign-off runs are never run at once: in this run and run 029, the release's
slice step and top layout ran beside the grade's top DRC and last steps,
and the release's top sign-off began after the grade's had ended.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - ``grade-files-check``
     - 0 s
   * - ``signoff-rop_slice`` (RTL copy, synthesis and layout to GDS included)
     - 1,397 s
   * - ``signoff-rop_top`` (synthesis and layout to GDS included)
     - 6,619 s
   * - ``layout-checks`` (flat timing, clock report, SLVT share)
     - 151 s
   * - scan shift, four-state reset, routed floorplan check, pictures
     - 9, 3, 15 and 41 s
   * - ``equivalence-rop_slice``, ``equivalence-rop_top``
     - 23 and 47 s
   * - ``spares-rop_slice``, ``spares-rop_top``, ``index-reads``, ``latency``
     - 3, 12, 2 and 20 s
   * - ``pins-compare-release`` (the release's slice and top rebuilt to
       their views, the committed pin table and both abstracts compared)
     - 1,239 s

The top's step began at 10:40, and the sign-off command itself started at
10:48, after the top's synthesis and layout. Its DRC, the longest check,
ended 6,085 s into the command's run (3,617 s for the release's top in run
025, on an idle machine); from 12:05 the release run's synthesis and layout
ran beside it.

Figures
-------

Every figure equals run 028's, the grade's figures of record, which the
rebuilt layouts repeat exactly: the flow is pinned to 8 threads and its
stages are redone from their inputs' content.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rop_slice_1100``
     - ``rop_top_1100``
   * - setup at SS, hold at FF (sign-off)
     - +34.8 ps, +9.9 ps
     - +20.4 ps, +4.2 ps
   * - flat timing, setup at SS, hold at FF, func and shift
     - both levels together
     - +20.34 ps, +3.50 ps
   * - clock latency, skew, port registers (sign-off, SS)
     - 218 ps, 22 ps, 9.2 ps
     - 335 ps, 66 ps, 38.1 ps
   * - clock, flat, mean arrival at SS and FF
     - 218.5 and 135.2 ps alone
     - ``clk`` 331.6 and 217.6 ps; ``ctl_clk`` 335.2 and 214.1 ps
   * - SLVT share of cells
     - 5.0%
     - 10.5%
   * - power at the workload (TT)
     - 89.7 mW
     - 435.7 mW with the slices
   * - static IR drop
     - 0.85%
     - 1.59%
   * - mutants, full and control draws
     - 28 of 30, 20 of 20
     - 29 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.5%, 99.5%
     - 99.1%, 98.2%
   * - L2 traffic, incompressible tiles; hit throughput per lane
     - 62.42 bytes a clock
     - 62.42 bytes a clock; 1.000
   * - DRC, LVS, routing
     - pass
     - pass
   * - scan shift
     - 8 chains, 1,526 cycles
     - 8 chains, 6,725 cycles
   * - equivalence, final netlist against the grade's RTL
     - 1,709 of 1,709 points
     - 2,967 of 2,967 points
   * - index reads past an array's end
     - 0 of 8
     - 0 of 29
   * - spares
     - 798 in 40 squares
     - 1,676 in 167 squares

``make handoff-1100`` then packed both levels from this build (12 files
each, with their manifests) in 37 s.

The sign-off's notes on the top (the divider's two crossings from the reset
pins, listed as scheme other, printed as not verified; the surviving
mutants that only delay) are those of run 028.

Timing views
------------

The top reads the slice's Liberty views, and the top's own views go to the
chip. ``flow/views.tcl`` writes each view in a session of its own with only
that corner loaded, so that the fast view keeps the fast clock-to-output
times, and reads the constraints without their input drivers, so that the
clock port's driver is not counted into every arc. The flat timing of both
levels together, which reads no view, gives the top's hold at FF as +3.50 ps
against +4.2 ps from the views, and the slices' own registers +12.10 ps
across the slices.
