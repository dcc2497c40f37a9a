029 Release 1.1: one clean run of make signoff
==============================================

``make signoff`` ran once from a clean checkout of 8e9d24f (release 1.1)
with an empty build folder, on 8 threads, from 12:05 on 2026-12-21. It
rebuilds revisions A and B of both levels from the released RTL, signs off
all four under the release bars and runs the project's own checks. The
grade's clean run (run 030) shared the machine with it until 12:57, and the
CI run of 66a897b from 13:06 to 13:33.

When this record was last written (15:51), revision A's sign-off runs, its
own checks, the respin step, ``views-compare`` and revision B's slice
sign-off run had passed, every figure equal to run 025's. Revision B's top
sign-off run, started at 15:14, had passed every check up to LVS and had
drawn 18 of its 227 DRC windows; it and the steps after it (revision B's
layout checks, the four-state reset check, the four final-netlist proofs,
the layer and spare reports) were then stopped with the session, so the run
did not end. The release's one complete clean run remains run 025, of
release 1.0.1, whose RTL, constraints and flow defaults release 1.1 keeps.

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

Steps
-----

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

Results
-------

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

The metadata phases of ``evict``, which came after run 025, ran here in the
sign-off's bench, gatesim and mutant checks of every level that this run
signed off.
