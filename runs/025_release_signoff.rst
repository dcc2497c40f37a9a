025 Release 1.0.1: one sign-off run of every step
==================================================

Run 024 left one item of release 1.0.1 open: no single ``make signoff`` had
run every step of the release commit, since revision B's top sign-off was
stopped by the machine running out of memory and the final-netlist proofs
joined the target after the run had started. We ran ``make signoff`` once
more from a clean checkout of 2f20573 with an empty build folder, on 8
threads, with nothing else running on the machine. All 27 steps passed in
10,869 s (3 h 01 min). Revision A's layout is unchanged since release 1.0,
and every figure equals run 024's.

.. code-block:: text

   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: signoff-rop_slice passed in 999 s
   SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: signoff-rop_top passed in 3891 s
   SIGNOFF PASS rop_slice_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: signoff-rop_slice_respin passed in 962 s
   SIGNOFF PASS rop_top_respin: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: signoff-rop_top_respin passed in 3679 s
   equivalence: rop_top_respin 6_final against its RTL: passed, EQUIVALENT, 2967 of 2967 compare points proven (...), 0 open, exit 0, 18 s
   27 passed, 0 failed
   exit 0 after 10869 s

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - ``signoff-rop_slice`` (synthesis and layout to GDS included)
     - 999 s
   * - ``signoff-rop_top`` (synthesis and layout to GDS included)
     - 3,891 s
   * - ``layout-checks``, scan shift, four-state reset, routed floorplan
       check and pictures of both levels
     - 106 s
   * - ``respin`` (revision B of both levels) and ``views-compare``
     - 251 s
   * - ``signoff-rop_slice_respin``
     - 962 s
   * - ``signoff-rop_top_respin``
     - 3,679 s
   * - ``layout-checks-respin``, ``respin-xcheck``
     - 88 s
   * - ``equivalence-rop_slice``, ``-rop_top``, ``-rop_slice_respin``,
       ``-rop_top_respin``
     - 14, 23, 14 and 26 s
   * - ``layers-rop_slice``, ``layers-rop_top``
     - 155 and 654 s
   * - ``spares-LEVEL``, both revisions
     - 7 s

The top's sign-off runs take most of the time, and their DRC most of
theirs (the check ended 3,617 s into revision A's top run).

Results
-------

Every figure below equals run 024's, in both revisions.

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

Static IR drop reads 0.80% at the slice and 1.50% (VDD) and 1.46% (VSS) at
the top, in both revisions. Flat timing across both levels gives func setup
+37.98 ps at SS and hold +9.76 ps at FF, shift hold +35.68 ps at SS and
+9.76 ps at FF, in both revisions. The flat clock report gives ``clk`` a mean
insertion of 404.47 ps at SS (384.53 to 445.54 ps) and 241.54 ps at FF;
revision B's reads 404.61 and 241.63 ps. ``make views-compare`` gives the
same differences as in run 024: ``quad_ready`` 0.01 ps at every corner, the
top's largest 2.88, 2.14 and 1.78 ps at SS, TT and FF, the slice's ``clk``
arcs 8.33, 4.81 and 3.30 ps. The layer comparison finds every layer through
M1 identical in both levels, and the respin's gates are 7 and 24 of 30.

Bench after the release
-----------------------

The metadata phases of ``evict`` (cb2e999) came after this run. They change
the bench only, not the RTL or a layout, and the sign-off's bench checks on
the release run's layouts were run with them, each with its own output
folder:

.. list-table::
   :header-rows: 1

   * - configuration
     - checks run
     - result
     - ``evict`` on the netlists
   * - ``rop_slice``
     - bench, gatesim
     - 13 of 13 and 20 of 20 items pass
     - 26,286 cycles from every start
   * - ``rop_top``
     - gatesim
     - 24 of 24 items pass
     - 26,286 cycles from every start
   * - ``rop_slice_respin``
     - bench, gatesim, mutants
     - 14 of 14, 22 of 22; mutants 28 of 30 and 20 of 20
     - 26,304 cycles from every start
   * - ``rop_top_respin``
     - bench, gatesim, mutants
     - 15 of 15, 24 of 24; mutants 29 of 30 and 18 of 20
     - 26,304 cycles from every start

The gatesim check runs every bench run on the synthesized and the final
netlist from four starts. Revision A's bench and mutant checks on the RTL ran
in ``make function-rop_top`` and ``make function-rop_slice`` (top 29 of 30
and 18 of 20, slice 28 of 30 and 20 of 20), and in continuous integration.
Revision B's bench is the patched copy that ``make respin`` makes, so its
copy was made again from the new bench before its checks ran; a first
attempt on the copy of the release run still had the old ``evict`` and left
both metadata mutants alive, as the old bench did. In both revisions the top's
survivors are the miss request's tile bit, the metadata sector-valid term
and the update wait, which the specification explains.

.. code-block:: text

   cycle 22045 [probes beside updates]: 96 tiles written back beside the probes, 0 metadata reads
   cycle 24629 [metadata write-backs held]: 145 write credits granted one at a time during the metadata flush
   FIGURE cycles 26286
   BENCH PASS
   PASS  gatesim      24 of 24 items passed, 737 s
   PASS  mutants      2 of 2 items passed, 1124 s
   SIGNOFF PARTIAL rop_top_respin (not signed off): 3 passed; not run: lock, design, coverage, ...

Not covered
-----------

* The DRC checks sampled windows only; run 024 lists the windows that no
  draw reached.
* The weaknesses listed in the README stand unchanged: the encoder's
  out-of-range reads, the hold chains and clock depth of run 023, the
  estimates of power and IR drop.
