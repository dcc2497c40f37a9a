034 Drop mask kept through a control reset: the tops laid out and signed off again
===================================================================================

A control reset with quads taken before it retires the old target: the
flush sequencer writes back the dirty lines and words at the old bases, and
then every surface is dropped as by a base write of all four. The drop
itself waits for the metadata cache's sweep of 768 cycles, and only then
does the resend send states 0 to 3 with bit 31 set. The broadcast unit
cleared its mask of surfaces to drop in every cycle in which the control
domain was held, so a second control reset in those 790 or so cycles erased
the drop. The retirement had already ended and its flag of quads taken was
clear, so the second reset retired nothing, and the quads after it hit the
old target's clean lines under the surface index.

The mend (d078bf2) clears the mask only by a core reset or once the resend
has sent it. A drop of clean lines that the slices no longer hold costs
nothing, and during a retirement the mask can only gain surfaces that the
retirement drops anyway. The slices are unchanged; the three tops were laid
out again, and the slices' names signed off again since their bench holds
the top's RTL.

Tests
-----

The directed run ``control_reset_redo`` joins ``make bench-more`` on both
revisions (c3fb5f6). Four rounds place surface 0's target away from base 0,
offer 150 quads on tiles 4096 to 4119, assert ``ctl_rst_n`` for 8 to 10
cycles, poll ``STATUS`` until ``BUSY`` reads 0 and then assert ``ctl_rst_n``
again 0, about 200, about 500 and 0 to 500 cycles later, while
``quad_ready`` is still low. No base is written after it, so the next 150
quads must read every tile and the metadata sector at base 0, the flush must
leave base 0 equal to the reference, and the old target must not be touched.

.. list-table::
   :header-rows: 1

   * - run
     - before the mend (c3fb5f6)
     - after (d078bf2)
   * - ``control_reset_redo``
     - 575 errors on both revisions, first ``tile 001000 surface 0 not read
       at base 0 (00100000) after the second control reset``; seeds 2 to 5
       give 561 to 580
     - pass on both revisions

Every other run of ``make sim`` and ``make bench-more`` passes on the
mended RTL.

Layout
------

The build folder held run 033's results, and every stage whose inputs
changed was run again on 8 threads.

.. list-table::
   :header-rows: 1

   * - fault
     - found by
     - mend
   * - placement's setup repair took the port buffers off ``ctl_araddr[2]``
       to ``[5]``, whose read-address paths arrive late; hold buffers later
       stood in on three of them, and ``ctl_araddr[5]`` stayed wired to an
       AO32
     - ``rop_top``'s whole run failed electrical (``port_buffers``)
     - the placement stage buffers bare inputs again after repair and marks
       those buffers dont_touch (f4350aa)
   * - the re-inserted buffers were named with the port's bus brackets
       inside the name, and the sign-off's extraction left their 8 nets with
       no parasitics
     - ``rop_top``'s whole run failed parasitics at every corner
     - the names take underscores for the brackets (b7520ca)
   * - repair chose ``ICGx1_ASAP7_75t_L`` for the clock divider's gate, and
       the netlist simulations' cell library held the project's own clock
       gate model in the R flavour only
     - ``make respin`` stopped in revision B's scan shift
     - the library repeats the project's models in the L and SL flavours
       (859d63e, 612f58d)
   * - own checks started with the thread count overridden to 4 on the
       command line rebuilt the slice, its views and the release top with
       4 threads (the stage stamps hold the count) under the whole run of
       ``rop_top`` that was under way; the slice's GDS then had no judged
       run (``levels``), and the top's power left out the slices
       (71.35 mW, ``record``)
     - that run's verdict
     - every level rebuilt with the pinned 8 threads, which gave back the
       same flow figures; the checks then ran with the Makefile's own
       counts
   * - on the new base, Change 2's NAND2 of ``write_strobe[0]`` and
       ``write_word[0]`` stood midway between the two registers, 286 um
       apart, and loaded ``write_word[0]``'s INVx1 with 164 um (0.71 ns of
       slew at SS against 0.32 ns); the x1 gates east of the clear drove 46
       to 74 um (up to 0.39 ns)
     - ``rop_top_respin``'s whole run failed electrical on 10 pins, and
       frozen on the two base nets that run 033's table names
     - the write is decoded in a west and an east half where the registers
       stand, with three AO22s used as ANDs, still 30 spares (fbf4f9d); the
       frozen table drops the two names (5989a4f)

Flow figures: the release top +33.15 ps of setup and +11.04 ps of hold at
its final stage, the grade top +11.19 ps and +8.07 ps, with no router
violation. Placement's setup repair took the buffers off ``ctl_araddr[2]``
to ``[5]``; they stand again as BUFx4 under dont_touch. The base copies
stand at x of 425 to 452 um, at the codec column's west edge. Revision B's
respin stage reports -668.67 ps of setup on the flag's ``ctl_clk`` path,
which it times in one cycle under the base's constraints.

==================================================  ====================  ====================
figure                                              run 033               run 034
==================================================  ====================  ====================
``rop_top`` cells after synthesis                   53,220                53,320
``rop_top`` setup at SS, hold at FF (sign-off)      +50.5 ps, +9.2 ps     +43.6 ps, +11.3 ps
``rop_top`` power at the workload (TT)              409.97 mW             409.94 mW
``rop_top`` port registers from the mean arrival    18.4 ps               36.6 ps
flat release, setup at SS, hold at FF               +36.74 ps, +9.20 ps   +36.74 ps, +11.34 ps
flat ``clk`` insertion at SS, mean                  406 ps                413 ps
``rop_top_respin`` setup at SS, hold at FF          +50.5 ps, +9.2 ps     +43.6 ps, +11.3 ps
flat revision B, setup at SS, hold at FF            +36.70 ps, +9.20 ps   +36.70 ps, +11.34 ps
``rop_top_1100`` setup at SS, hold at FF            +13.3 ps, +6.9 ps     +16.0 ps, +2.7 ps
flat grade, setup at SS, hold at FF                 +19.79 ps, +2.07 ps   +18.37 ps, +1.75 ps
Change 2 spares at the top                          30 of 30              30 of 30
==================================================  ====================  ====================

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - name
     - commit
     - verdict
     - figures
   * - ``rop_top``
     - f4350aa, b7520ca
     - SIGNOFF FAIL: electrical (``ctl_araddr[5]`` bare), then parasitics
       (bracketed buffer names); both stopped
     -
   * - ``rop_top``
     - b7520ca
     - SIGNOFF FAIL: levels and record, after the 4-thread rebuild
     - power 71.35 mW without the slices
   * - ``rop_slice``
     - 612f58d
     - SIGNOFF PASS, 29 checks
     - setup +39.3 ps, hold +13.7 ps, 84.65 mW, IR 0.80% (run 032's figures)
   * - ``rop_top``
     - 612f58d
     - SIGNOFF PASS, 30 checks, 2,902 s
     - setup +43.6 ps, hold +11.3 ps, 409.94 mW, IR 1.50%, mutants 29 of 30
       and 18 of 20, lines 99.0%, branches 98.1%, port registers 36.6 ps;
       record renewed by a record-only run (7d17fdb)
   * - ``rop_slice_respin``
     - 612f58d
     - SIGNOFF PASS, 30 checks, 807 s
     - setup +38.6 ps, hold +13.7 ps, 84.65 mW, IR 0.80%
   * - ``rop_top_respin``
     - 612f58d
     - SIGNOFF FAIL: electrical (10 pins) and frozen; stopped
     -
   * - ``rop_slice_1100``
     - 7d17fdb
     - SIGNOFF PASS, 29 checks, 646 s
     - setup +31.9 ps, hold +8.8 ps, 89.83 mW, IR 0.85%
   * - ``rop_top_1100``
     - 7d17fdb
     - SIGNOFF PASS, 30 checks, 2,499 s
     - setup +16.0 ps, hold +2.7 ps, 436.30 mW, IR 1.59%, mutants 29 of 30
       and 18 of 20, port registers 37.6 ps
   * - ``rop_top_respin``
     - cb403bc
     - SIGNOFF PASS, 31 checks, 2,407 s
     - setup +43.6 ps, hold +11.3 ps, 409.95 mW, IR 1.50%, port registers
       36.6 ps

The verdict lines of the six passing runs:

::

   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rop_slice_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_slice_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rop_top_respin: 31 passed; not applicable: antenna, rebuilt, faults

Own checks on these layouts: ``make layout-checks`` (flat ``func`` setup
+36.74 ps at SS, hold +11.34 ps at FF; ``clk`` flat means 413, 309 and
251 ps at SS, TT and FF; SLVT 0%), ``make layout-checks-respin`` (+36.70 ps,
+11.34 ps), scan shift and four-state reset of both levels and of revision B,
``routedcheck`` of both levels and ``routedcheck-bad``, pictures,
``views-compare`` (revision B's top Liberty within 8.50 ps of revision A's at
SS, ``quad_ready`` 0.01 ps), the four final-netlist equivalences, ``layers``
of both levels (every layer through M1 identical), ``spares`` of both levels
and revisions and ``respin-gates`` (5 and 30 of 30) all pass. The grade:
``layout-checks`` (flat setup +18.37 ps, hold +1.75 ps; SLVT 4.8% and
12.0%), scan shift, four-state reset, equivalence, spares, picture,
grade-files-check, latency (all 13 quantities equal) and
pins-compare-release pass.

Failed or not run:

* ``make GRADE=1100 routedcheck-rop_top`` fails: five clock gates
  (``clockgate$_231``, ``$_512`` to ``$_515``) are reported with their test
  enable from no driver, while the final netlist drives that net
  (``net42402``) from ``load_slew43001``. The cause is not found.
* Not run again: the grade's slice own checks, ``make drc-draws``, ``make
  handoff``, the placed IR estimates and run 023's reports.

A clean-clone CI run of cb403bc passed 14 of 14 steps.
