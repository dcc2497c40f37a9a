029 Release 1.1: one clean run of make signoff
==============================================

``make signoff`` of release 1.1 (8e9d24f) ran twice from a clean checkout
with an empty build folder, on 8 threads. It rebuilds revisions A and B of
both levels from the released RTL, signs off all four under the release
bars and runs the project's own checks. The first attempt was stopped with
its session before its end; the second ran every step, alone on the
machine. The second attempt is the release's clean run of record.

Second attempt: every step
--------------------------

From 16:11 to 20:23 on 2026-12-21, from a fresh clone checked out at
8e9d24f, nothing else running. All 27 steps passed in 15,103 s (4 h 12 min).
Every figure equals run 025's (release 1.0.1, whose RTL, constraints and
flow defaults release 1.1 keeps).

.. code-block:: text

   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: signoff-rop_slice passed in 1291 s
   SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: signoff-rop_top passed in 5333 s
   SIGNOFF PASS rop_slice_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: signoff-rop_slice_respin passed in 1210 s
   SIGNOFF PASS rop_top_respin: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: signoff-rop_top_respin passed in 5552 s
   equivalence: rop_top_respin 6_final against its RTL: passed, EQUIVALENT, 2967 of 2967 compare points proven (...), 0 open, exit 0, 26 s
   PASS layers: every layer through M1 is identical; changed from V1 up: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   PASS spares: every one of 167 squares of rows holds each of NAND2, NOR2, XOR2, INV, AO22, BUF, SDFH; table in build/rop_top_respin/pnr/spares.rpt
   27 passed, 0 failed
   exit 0 after 15103 s

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - ``signoff-rop_slice`` (synthesis and layout to GDS included)
     - 1,291 s
   * - ``signoff-rop_top`` (synthesis and layout to GDS included)
     - 5,333 s
   * - ``layout-checks``, scan shift, four-state reset, routed floorplan
       check and pictures of both levels
     - 109, 7, 3, 14 and 28 s
   * - ``respin`` (revision B of both levels), ``views-compare``
     - 169 and 127 s
   * - ``signoff-rop_slice_respin``
     - 1,210 s
   * - ``signoff-rop_top_respin``
     - 5,552 s
   * - ``layout-checks-respin``, ``respin-xcheck``
     - 120 and 18 s
   * - ``equivalence-rop_slice``, ``-rop_top``, ``-rop_slice_respin``,
       ``-rop_top_respin``
     - 22, 44, 22 and 45 s
   * - ``layers-rop_slice``, ``layers-rop_top``
     - 157 and 799 s
   * - ``spares-LEVEL``, both revisions
     - 33 s

Against run 025 (10,869 s, on the machine of that run) the run took 1.39
times as long; the top sign-off runs took 5,333 and 5,552 s against 3,891
and 3,679 s, most of it in their DRC (the check ended 4,891 and 5,521 s into
each run) and mutant checks.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rop_slice``
     - ``rop_top``
     - ``rop_slice_respin``
     - ``rop_top_respin``
   * - verdict, release bars
     - PASS, 29 checks
     - PASS, 30 checks
     - PASS, 30 checks
     - PASS, 31 checks
   * - record check
     - 24 of 24
     - 26 of 26
     - 24 of 24
     - 27 of 27
   * - setup slack, SS
     - +41.5 ps
     - +48.5 ps
     - +39.1 ps
     - +48.5 ps
   * - hold slack, FF
     - +13.4 ps
     - +9.7 ps
     - +13.5 ps
     - +9.7 ps
   * - power at the workload, TT
     - 84.6 mW
     - 409.3 mW
     - 84.6 mW
     - 409.3 mW
   * - static IR drop
     - 0.80%
     - 1.50%
     - 0.80%
     - 1.50%
   * - DRC: markers judged; stock markers in the draw
     - 0; 18,044
     - 0; 675,504
     - 0; 18,046
     - 0; 675,549
   * - compare points left to random cycles by the sign-off's rtl check
     - 385 of 25,561
     - 4 of 53,882
     - 385 of 25,561
     - 3 of 53,886
   * - final netlist against its RTL (equivalence checker)
     - 1,709 of 1,709
     - 2,967 of 2,967
     - 1,709 of 1,709
     - 2,967 of 2,967
   * - mutants, full and control draws
     - 28/30, 20/20
     - 29/30, 18/20
     - 28/30, 20/20
     - 29/30, 18/20
   * - coverage, lines and branches
     - 99.5%, 99.5%
     - 99.1%, 98.2%
     - 99.5%, 99.5%
     - 99.1%, 98.2%
   * - port registers from the mean clock arrival, SS
     - 5.4 ps
     - 39.6 ps
     - 5.5 ps
     - 39.5 ps

Flat timing across both levels gives func setup +37.98 ps at SS and hold
+9.76 ps at FF, shift hold +35.68 ps at SS and +9.76 ps at FF, in both
revisions. The flat clock report gives ``clk`` a mean insertion of 404.47 ps
at SS (384.53 to 445.54 ps) and 241.54 ps at FF; revision B's reads 404.61
and 241.63 ps. The SLVT share is 0 of 36,022 cells at the slice and 0 of
95,331 at the top. ``make views-compare`` gives ``quad_ready`` 0.01 ps at
every corner, the top's largest difference 2.88, 2.14 and 1.78 ps at SS, TT
and FF and the slice's ``clk`` arcs 8.33, 4.81 and 3.30 ps. The respin's
gates are 7 and 24 of 30; the layer comparison finds every layer through M1
identical in both levels; each of the 40 and 167 squares of rows keeps a
spare of each kind in both revisions, with 24 spares used at revision B's
top. Each of these equals run 025's. Run 025's record gives no
port-register figure; the one above comes from this run.

The metadata phases of ``evict``, which came after run 025, ran here in the
sign-off's bench, gatesim and mutant checks of all four levels, so every
level of the release has now had them in a whole sign-off run.

First attempt: stopped
----------------------

From 12:05 on 2026-12-21. The grade's clean run (run 030) shared the
machine with it until 12:57, and the CI run of 66a897b from 13:06 to 13:33.
Revision A's sign-off runs, its own checks, the respin step,
``views-compare`` and revision B's slice sign-off run passed, every figure
equal to run 025's. Revision B's top sign-off run, started at 15:14, had
passed every check up to LVS and had drawn 18 of its 227 DRC windows when
it and the steps after it were stopped with the session, so that attempt
did not end.

.. code-block:: text

   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: signoff-rop_slice passed in 1787 s
   SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: signoff-rop_top passed in 7130 s
   PASS flat func  slow setup    37.98 tns       0.00  hold    35.68 tns       0.00  across slices setup   101.44 hold    63.49  ps, propagated clocks
   PASS flat func  fast setup   260.92 tns       0.00  hold     9.76 tns       0.00  across slices setup   313.72 hold    24.04  ps, propagated clocks
   signoff: layout-checks passed in 141 s
   signoff: respin passed in 194 s
   signoff: views-compare passed in 131 s
   SIGNOFF PASS rop_slice_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: signoff-rop_slice_respin passed in 1685 s

First attempt: steps
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - ``signoff-rop_slice`` (synthesis and layout to GDS included)
     - 1,787 s
   * - ``signoff-rop_top`` (synthesis and layout to GDS included)
     - 7,130 s
   * - ``layout-checks``, scan shift, four-state reset, routed floorplan
       check and pictures of both levels
     - 141, 8, 3, 16 and 42 s
   * - ``respin`` (revision B of both levels), ``views-compare``
     - 194 and 131 s
   * - ``signoff-rop_slice_respin``
     - 1,685 s

The first two steps took 1,787 and 7,130 s, against 999 and 3,891 s in run
025 on an idle machine: the grade's run and then CI ran beside them.
Revision B's slice sign-off, alone on the machine, took 1,685 s against 962
s in run 025 on the machine of that run.

First attempt: results
~~~~~~~~~~~~~~~~~~~~~~

=============================  ==============  ==============  ====================
figure                         ``rop_slice``   ``rop_top``     ``rop_slice_respin``
=============================  ==============  ==============  ====================
verdict, release bars          PASS, 29        PASS, 30        PASS, 30
setup slack, SS                +41.5 ps        +48.5 ps        +39.1 ps
hold slack, FF                 +13.4 ps        +9.7 ps         +13.5 ps
power at the workload, TT      84.6 mW         409.3 mW        84.6 mW
static IR drop                 0.80%           1.50%           0.80%
DRC: markers judged; stock     0; 18,044       0; 675,504      0; 18,046
mutants, full and control      28/30, 20/20    29/30, 18/20    28/30, 20/20
coverage, lines and branches   99.5%, 99.5%    99.1%, 98.2%    99.5%, 99.5%
=============================  ==============  ==============  ====================

Revision A's flat timing across both levels gives func setup +37.98 ps at SS
and hold +9.76 ps at FF, shift hold +35.68 ps at SS and +9.76 ps at FF, and
the flat clock report gives ``clk`` a mean insertion of 404.47 ps at SS
(384.53 to 445.54 ps) and 241.54 ps at FF, as in runs 024 and 025. The SLVT
share is 0 of 36,022 cells at the slice and 0 of 95,331 at the top.
``make views-compare`` gives ``quad_ready`` 0.01 ps at SS, the top's largest
difference 2.88 ps and the slice's ``clk`` arcs 8.33 ps, as in run 025.
