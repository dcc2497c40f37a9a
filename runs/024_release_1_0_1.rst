024 Release 1.0.1: the hand-off corrections and the release bars
=================================================================

Release 1.0.1 answers a review of release 1.0's hand-off. Revision A's
layout does not change; revision B's top is rebuilt by its ECO stage. One
``make signoff`` ran from a clean checkout of bddaa49 with an empty build
folder, on 8 threads. 22 of its 23 steps passed in 2 h 10 min. The 23rd,
revision B's top sign-off run, was stopped 649 s in by the machine running
out of memory (the operating system stopped a 17 GB process while the DRC
draws below ran beside it), and passed when run again on the same build,
with fewer draws beside it, in 55 minutes (3,305 s), so the whole run takes
2 h 54 min. Revision B's
flat timing was then run again on that run's files, with the same figures.
The four final-netlist proofs joined ``make signoff`` at 4209a61, after the
run had started; they ran on the same build at that commit, on the run's
own netlists.

Revision B's slice views at the top
-----------------------------------

Every top session took the slice views from the base slice's folder, so
revision B's top ECO stage, its reports and its hand-off Liberty read
revision A's slice. A session may now name its slice views
(``SLICE_VIEWS``); revision B's top stage and its views read revision B's,
and the stage depends on them. The stage gives the same DEF and netlist as
before, byte for byte, and the GDS comparison against the former revision
B shows every layer identical. The ECO places and routes by function, not
by timing, so only the stage's reports and the views move.

``make views-compare`` holds revision B's views against revision A's at
each corner (``scripts/compare_liberty.py``, table values at revision A's
index points). Change 1 moves the logic ahead of the slice's ready
register, not the register: the slice's ``quad_ready`` arcs move by 0.15 ps
at SS. The top's ``quad_ready`` is the distributor's own register, whose
arcs move by 0.01 ps. The slice's arcs from ``clk`` move most on its
minimum period (its worst register-to-register path) and on some
``evict_data`` outputs.

.. list-table::
   :header-rows: 1

   * - corner
     - ``quad_ready`` arcs, top
     - largest change, any arc of the top
     - largest change, slice arcs from ``clk``
   * - SS
     - 0.01 ps
     - 2.88 ps (``ctl_awvalid`` setup)
     - 8.33 ps (minimum period 966.9 to 975.3 ps)
   * - TT
     - 0.01 ps
     - 2.14 ps (``ctl_awvalid`` setup)
     - 4.81 ps (``evict_data[87]``)
   * - FF
     - 0.01 ps
     - 1.78 ps (``l2_wr_data[153]``)
     - 3.30 ps (``evict_data[87]``)

The top's 2,798 arcs are all present in both revisions. Against the
views that the former stage wrote with revision A's slice views, revision
B's new top Liberty moves by 0.20 ps at most (``scan_in[4]``'s setup and
hold).

Final netlists against their RTL
--------------------------------

The sign-off command proves each final netlist equal to the synthesized
one in full (its ``equiv`` check), but leaves compare points of the
synthesized netlist against the RTL (its ``rtl`` check) to 20,000 random
cycles where its proof stops: in this run 385 of 25,561 in the slice (the
blend lanes' product registers, ``u_channel.product_a_q`` among them, the
same in revision B) and 4 of 53,882 at the top
(``u_encoder.u_pack.s2_data[100]`` to ``[103]``; revision B 3 of 53,886,
``s2_data[100]`` to ``[102]``). The equivalence checker now proves every final
netlist against its own RTL, in functional mode, as a step of
``make signoff``:

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - compare points proven
     - checker time
   * - ``equivalence-rop_slice``
     - EQUIVALENT, exit 0
     - 1,709 of 1,709 (34,137 in the netlist: 319 outputs, 1,168 box pins,
       32,650 register pins), 0 open
     - 10 s
   * - ``equivalence-rop_top``
     - EQUIVALENT, exit 0
     - 2,967 of 2,967 (73,815 in the netlist: 406 outputs, 2,474 box pins,
       70,935 register pins), 0 open
     - 16 s
   * - ``equivalence-rop_slice_respin``
     - EQUIVALENT, exit 0
     - 1,709 of 1,709, 0 open
     - 10 s
   * - ``equivalence-rop_top_respin``
     - EQUIVALENT, exit 0
     - 2,967 of 2,967, 0 open
     - 18 s

Every compare point of the checker is proven; its points are the RTL's
registers and outputs, so their count differs from the sign-off command's.
The slice's product registers and the top's ``s2_data`` bits lie inside the
proven logic. Three settings are the top's own and are written beside its
job: ``clk`` is the one clock listed, since ``ctl_clk`` is made inside the
top by the divider's gate; ``scan_mode`` is held at 0 beside ``scan_en``;
and an x of the RTL may take any value. The encoder reads past the end of
thirteen arrays of 3, 5 or 15 entries whose pointers the RTL does not keep
in range by construction; there the RTL gives x, which is what the sign-off
command's random cycles met at ``s2_data``. With x held strictly the top's
proof stayed undecided after 1,422 s. Revision B's two registers in spare
flops are named after their registers in the proof's copy of the netlist.
``make equivalence-bad`` ends not equivalent, as it must, on the slice's
final netlist with one NAND2 made a NOR2.

DRC coverage
------------

The sign-off's DRC runs the deck on a draw of the die's windows of about
10 um: 36 of the slice's 176 and 227 of the top's 1,134, and ``--seed``
draws others. ``make drc-draws`` ran five further draws on each level of
revision B, the masks that ship (seeds 1 to 5), and ``scripts/drc_draws.py``
lists each draw's windows by column and row, its markers by rule, and the
windows reached by what lies under them (``build/drc_draws/LEVEL/summary.txt``).
The slice took five more draws (seeds 6 to 10) and the top one more
(seed 6), with ``DRC_SEEDS`` given to the same target, and the summaries
below also count the release run's own draw of each level.

.. list-table::
   :header-rows: 1

   * - level, draw
     - windows
     - not in an earlier draw
     - markers judged
     - stock markers (rules)
   * - ``rop_slice_respin``, release run
     - 36 of 176
     - 36
     - 0
     - 18,046 (11)
   * - seeds 1 to 5
     - 36 each
     - 25, 18, 11, 12, 12
     - 0
     - 17,545 to 19,720 (11 or 12)
   * - seeds 6 to 10
     - 36 each
     - 10, 2, 0, 2, 2
     - 0
     - 17,626 to 19,173 (11)
   * - ``rop_top_respin``, release run
     - 227 of 1,134
     - 227
     - 0
     - 675,549 (16)
   * - seeds 1 to 6
     - 227 each
     - 101, 66, 53, 32, 37, 20
     - 0
     - 670,630 to 676,038 (14 to 16)

.. code-block:: text

   windows reached by kind: fakeregfile_128x64 24 of 64, standard cells and wires only 106 of 112
   PASS drc draws: 11 draws, 130 of 176 windows checked at least once
   windows reached by kind: fakeram_256x64 4 of 18, fakeregfile_64x64 12 of 14, rop_slice 240 of 748, standard cells and wires only 280 of 354
   PASS drc draws: 7 draws, 536 of 1134 windows checked at least once

No draw has a marker outside the rules that stock blocks break
(``drc_violations`` 0 in every draw); over all draws the stock markers lie
in 12 rules at the slice and 16 at the top. The draws favour
windows with standard cells: new windows per draw fall off quickly, and
further seeds add few. At the slice they reached 106 of the 112 windows of
standard cells and 24 of the 64 over the register files. At the top they
reached 280 of the 354 windows of the top's own cells, 240 of the 748 over
the four slices, whose inside the slice's draws cover, and 16 of the 32
over the memories, which have no layout. 46 of the slice's windows and 598
of the top's were checked by no draw.

Release bars
------------

``make signoff`` now runs the sign-off command with ``--release``, which
requires an empty pending list and holds the main figures within 2% of
``runs/signoff.csv`` (a slack within 2% of the period). The command refuses
``--record`` beside it ("CI and releases compare figures with the record;
write it in a run of your own"), so ``RECORD=1`` records in a run of its
own instead; the record of runs 019 and 022 stands, and the release runs
met it. The lines that differ from an ordinary run are the ``record`` check,
which now compares where it wrote before, and the verdict's count:

.. code-block:: text

   ordinary run (run 019)
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   release run (run 024)
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rop_slice_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS rop_top_respin: 31 passed; not applicable: antenna, rebuilt, faults

Results
-------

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
   * - static IR drop, VDD and VSS
     - 0.80%, 0.80%
     - 1.50%, 1.46%
     - 0.80%, 0.80%
     - 1.50%, 1.46%
   * - power at the workload, TT
     - 84.6 mW
     - 409.3 mW
     - 84.6 mW
     - 409.3 mW
   * - cells (sign-off size check)
     - 29,976
     - 52,607
     - 29,744
     - 52,676
   * - DRC: markers judged; stock markers in the draw
     - 0; 18,044
     - 0; 675,504
     - 0; 18,046
     - 0; 675,549
   * - equivalence of the final netlist with its RTL
     - proven
     - proven
     - proven
     - proven
   * - sign-off run time
     - 1,131 s
     - 3,879 s
     - 971 s
     - 3,305 s (run again)

Flat timing across both levels matches release 1.0 in both revisions: func
setup +37.98 ps at SS, hold +9.76 ps at FF; shift hold +35.68 ps at SS and
+9.76 ps at FF. The clock report at SS, TT and FF gives the integration
notes' insertion delays unchanged (``clk`` flat mean 404.5, 299.6 and
241.5 ps). Scan shift, the four-state reset check, the routed floorplan
check, the gate count (7 and 24 of 30), the layer comparison and the spare
reports pass as in release 1.0. Continuous integration from a clean clone
with an empty home passed its 9 steps in 922 s at 4209a61.

Excerpts of revision B's top sign-off run and the steps beside it:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 351 s
   PASS  slack        42 of 42 items passed, 383 s
   PASS  rtl          7 of 7 items passed, 957 s
           note: not a full proof: 3 of 53886 compare points rest on 20000 random cycles (u_encoder.u_pack.s2_data[100], ...)
   PASS  ir           2 of 2 items passed, 1742 s
   PASS  drc          3 of 3 items passed, 3288 s
           note: the deck ran on 227 of the die's 1134 windows; --seed draws others
           note: 675549 markers lie in 16 rules that stock blocks break too, and are not judged
   SIGNOFF PASS rop_top_respin: 31 passed; not applicable: antenna, rebuilt, faults
   equivalence: rop_top_respin 6_final against its RTL: passed, EQUIVALENT, 2967 of 2967 compare points proven (...), 0 open, exit 0, 18 s
   views: SS quad_ready 0.01 ps; top arcs 2798, largest difference 2.88, arcs or tables in one view only 0; ...

Not covered
-----------

* The stopped sign-off run: no single ``make signoff`` has run every step
  of the release commit in one go. Revision B's top run was repeated
  on the same build, and the final-netlist proofs ran on that build at the
  commit that added them.
* The release bars were applied without ``--record``, which the sign-off
  command refuses beside them; the record of runs 019 and 022 stands.
* The DRC checks sampled windows only; the windows that no draw reached
  are listed above.
* The top's equivalence proof lets an x of the RTL take any value, at the
  encoder's thirteen reads that can pass the end of an array; the proofs
  list ``clk`` alone as a clock and hold the scan controls at 0, so they
  say nothing of scan mode or of crossings between ``clk`` and ``ctl_clk``.
* Revision A keeps the hold chains and the clock depth of run 023.
