031 Mended RTL: new layouts of both levels and revisions
=======================================================

Four faults seen at the ports were mended in the RTL (cc7bbb3), with a
directed bench run for each (97859d7, 3c6095e), and both levels were laid out
again, with revision B drawn on the new base (8b772ec). Runs on 8 threads, in
the working build folder on 2026-12-22.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
   * - a surface pointed at a new target keeps serving the old one
     - the tile-cache and metadata tags name the surface index, and only a
       core reset invalidated them
     - a base write restarts the state resend; the metadata cache drops the
       clean words of the surface (a sweep, skipped while none is cached) and
       the slices drop its clean lines on bit 31 of the state word
   * - a delta width field above 8 shifts every pixel after the first
     - the prefix sums and the row width took the raw field
     - each field above 8 acts as 8 there too; the bench's and the model's
       reference decoders do the same
   * - a lookup answered from the sector buffer while a probe's fetch is open
       installs nothing, and the sector is read again later
     - the install came only from a fetch that the lookup opened
     - a lookup of the buffered sector is issued as a write and installs its
       word from the buffer
   * - three assertions fire in legal runs
     - the resend premise counted slice flush evictions, the fill checks
       looked back across a reset, and revision B's clear check counted
       ``core_run``, a ``clk`` register
     - premises over quads only (the slices check their own stages), no check
       within 14 cycles of a reset, and the clear check over its ``ctl_clk``
       terms

Layouts
-------

Both levels and the grade were rebuilt from committed files in a build
folder begun empty (``make gds-rop_slice views gds-rop_top``, ``make respin``,
``make GRADE=1100 gds-rop_slice views gds-rop_top``). The flow's final
figures: slice setup +31.05 ps, hold +14.03 ps; top +14.47 ps, +11.50 ps;
grade slice +25.88 ps, +12.12 ps; grade top +12.64 ps, +8.26 ps.

Two configuration faults showed on the new base and were mended:

* Revision B's slice frozen table named the old base's net (``_31348_``);
  the mended base's mod 4 term is ``_31346_`` (84b4f84). The first
  ``rop_slice_respin`` run failed frozen on it; the second passed.
* The grade slice's netlist grew by 41 um2 and the floorplan sized it one
  site step wider (101.520 um), so its outline goal failed; both grade
  levels now take the release's outlines as fixed settings (3aa6839).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - name
     - verdict
     - figures
   * - ``rop_slice``, ``--release``
     - SIGNOFF PASS, 29 checks
     - setup +39.3 ps, hold +13.7 ps, 84.65 mW, IR 0.80%, mutants 28 of 30
       and 20 of 20, lines 99.5%, branches 99.5%
   * - ``rop_slice_respin``, ``--release``
     - SIGNOFF PASS, 30 checks (second run)
     - 84.65 mW, IR 0.80%, mutants 28 of 30 and 20 of 20
   * - ``rop_slice_1100``, ``--release``
     - SIGNOFF PASS, 29 checks (second run, on the fixed outline)
     - setup +31.9 ps, hold +8.8 ps, 89.83 mW
   * - ``rop_top``, ``--record --only power``
     - record renewed
     - 409.38 mW with each slice at 84.65 mW
   * - ``rop_top``, ``--release``
     - SIGNOFF FAIL: crossings alone
     - setup +23.2 ps, hold +10.3 ps, 409.4 mW, IR 1.50%, mutants 29 of 30
       and 18 of 20, lines 99.2%, branches 98.3%
   * - ``rop_top``, ``--only crossings`` with the new entry
     - PARTIAL, crossings pass
     -
   * - ``rop_top``, ``--release``, second whole run
     - SIGNOFF FAIL: levels and record alone; crossings pass
     - the slice's run folder no longer held its whole run, so levels found
       no slice run and power counted the slices from Liberty (70.8 mW)
   * - ``rop_top_respin``, ``rop_top_1100``
     - not run to the end
     - the session ended first

The top's crossings failure: synthesis of the mended RTL maps each reset
synchronizer's test-mode bypass into an OA222 that keeps the mux's
consensus term, ahead of the clock divider's realign AO32, so the
structural search finds each reset pin reaching the divider's registers.
The grade's configuration already lists this path; both revisions' top
configurations now do too (57121e7). ``make equivalence-rop_top`` passes
on the final netlist (the divider's next state equal to the RTL's with the
scan controls at 0), as do ``equivalence-rop_slice`` and both revision B
proofs.

Own checks run: ``picture-rop_slice``, ``layers-rop_slice``, ``spares`` of
both slice revisions, ``routedcheck-rop_slice``, ``scan-shift-rop_slice``
and the four final-netlist equivalences pass. The top's own checks and the
grade's were not run on the mended RTL.

Bench figures on the mended RTL: the workload's L2 windows give 62.70,
62.84, 62.69 and 62.57 bytes a clock at 8, 16, 24 and 29 cycles; the
``miss_bandwidth`` run gives 62.69 at each of 8, 16, 24 and 29 (60.73 at
each before the mend); ``hit_rate`` gives the five rates of the
specification (Same-pixel forward and spacing).
