Integration notes
=================

These are the rules that the chip around Foresail-ROP must keep. The ports and
registers themselves are described in the interface document.

The chip places ``rop_top``, which places the hardened ``rop_slice`` four
times. Both levels are delivered, each in two revisions: revision A is the
base layout, and revision B is the respin, which differs from it only in V1
and the layers above.

These notes describe the current RTL, with the mends that followed release
1.1 (commit 8e9d24f), laid out again in both revisions and the 1100 MHz
grade with release 1.1's pins. The slices' layouts are run 032's, and the
tops' run 034's, after the base copies of Interface, Clocks and resets and
the drop kept through a control reset came in. Clock insertion, Liberty differences, power and drop come from those
layouts; a figure that names an earlier run was measured on release 1.1's
layouts and was not measured again.

Outline and pins
----------------

Each die has its origin at its lower-left corner, and its core lies 1.08 um
inside every edge.

.. list-table::
   :header-rows: 1

   * - level
     - die
     - placement
   * - ``rop_top``
     - 536.544 x 207.36 um
     - by the chip, with the L2 slice against the north edge
   * - ``rop_slice``
     - 101.088 x 151.2 um
     - in ``rop_top``, ``R0``, lower-left corners at y = 19.44 um and
       x = 10.8, 121.824, 232.848 and 343.872 um

The top's signal pins stand on three edges, and the east edge has none. The
stretches are fractions of the edge, from west to east or from south to north.
Every layout takes each pin's layer and rectangle from the release top's pin
table (``grade1100/rop_top_pins.tsv``, from release 1.0.1's abstract), so a
new layout of the top moves no pin; the stretches below are how that
placement was made.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
   * - south
     - M5
     - 658
     - ``quad_`` within 25 to 75% of the edge, ``clk`` at its centre
   * - north
     - M5
     - 627
     - ``l2_`` within 80 to 100%, over the codec column
   * - west
     - M4
     - 127
     - ``ctl_`` with ``ctl_phase`` and ``ctl_rst_n``, ``rst_n``,
       ``scan_en``, ``scan_mode``; ``scan_in`` within 5 to 15%, ``scan_out``
       spread over 10 to 95%

The slice has 184 pins on its south edge (``quad_``, ``clk``, ``rst_n`` and
scan) and 652 on its north edge (``miss_``, ``evict_``, ``fill_``, ``bs_``,
``flush_``, ``busy``), all on M5. Its abstract blocks M1 to M6 over the whole
outline, so the top crosses a slice on M7 and above only.

Power
-----

.. list-table::
   :header-rows: 1

   * - level
     - supply pins
     - grid
   * - ``rop_top``
     - ``VDD`` and ``VSS``, 89 M9 straps each, 2 um wide, over the core's height
     - top layer M9; M7 straps at 2.7 um onto the slices' M6 pins, M8 and M9 at 6 um
   * - ``rop_slice``
     - ``VDD`` and ``VSS``, 28 M6 straps each
     - top layer M6; M1 and M2 rails, M5 and M6 straps at 5.4 um

Signals route on M2 to M7 at the top and M2 to M6 in the slice, so M8 and M9
carry power only. The chip feeds the top from bumps over its M9 straps. The
IR-drop figures assume this bump model, and a chip whose bumps differ must
rerun the drop with its own:

* Each rail has a bump every 40 um across and every 52 um up.
* A rail's first bump column stands 8 um (VDD) or 28 um (VSS) east of that
  rail's westmost M9 strap, and the first bump row 26 um above the straps'
  lower end.
* A bump is a 16 um pad. It feeds every M9 strap of its net whose centre lies
  within 8 um of the bump's centre, at three points 6 um apart along the strap.

``scripts/bump_sources.py`` writes these feed points from the top's final DEF
into its sign-off configuration. The drop is held to 3% of 0.63 V per rail for
both levels together: 1.0% for the slice and 2.0% for the top.

Clocks
------

* ``clk`` enters at the middle of the south edge. The block derives
  ``ctl_clk`` itself, by gating ``clk`` every second cycle.
* The control master runs at 500 MHz from the same core clock and aligns to
  ``ctl_phase``: it drives and samples the ``ctl_`` port only on the core edges
  that close a cycle in which ``ctl_phase`` is 1. The ``ctl_`` port budgets
  count from those edges.
* No clock is asynchronous. Scan shift runs at 100 MHz with ``scan_en`` and
  ``scan_mode`` high.
* One tree runs from the ``clk`` pin to every register of the top and to the
  four slices' ``clk`` pins, which the tree reaches about 230 ps early, so
  that each slice's registers stand level with the top's. The chip balances
  its own tree against the insertion delays below, which the top's Liberty
  views also carry.

.. list-table::
   :header-rows: 1

   * - insertion delay to the registers
     - SS
     - TT
     - FF
   * - ``clk`` pin of ``rop_top``, the top's and the slices' registers
     - mean 413 ps (391 to 465 ps)
     - mean 309 ps (286 to 356 ps)
     - mean 251 ps (225 to 295 ps)
   * - ``clk`` pin of ``rop_top``, ``ctl_clk`` registers
     - mean 409 ps
     - mean 310 ps
     - mean 256 ps
   * - ``clk`` pin of ``rop_slice``
     - mean 237 ps (230 to 248 ps)
     - mean 172 ps (165 to 178 ps)
     - mean 137 ps (129 to 143 ps)

The figures are from the final layouts of revision A (runs 032 and 034),
flat across both levels for the top, on the sign-off command's extraction
(``make clock-report`` at the three corners). The respin moves no clock net
and no clock cell; it hangs its two new flops on existing ``clk`` leaves.

Resets
------

* ``rst_n`` and ``ctl_rst_n`` may be asserted at any time, alone or together.
  ``ctl_rst_n`` stays low for at least eight core cycles. In test mode
  ``rst_n`` also stays low for at least eight core cycles.
* Each reset is synchronized inside the block. The core logic leaves reset on
  the fifth ``clk`` edge after ``rst_n`` rises, and the control port's ready
  outputs rise 9 to 11 core cycles after ``ctl_rst_n`` rises, alone or with
  ``rst_n`` (Interface, Clocks and resets).
* The L2 slice's end of the north port must be reset with ``rst_n``, and
  stays in reset at least until the fourth core cycle after ``rst_n`` falls,
  when the block's port registers are reset (Interface, Clocks and resets).
  Both ends then start from zero credits, and no read is outstanding after a
  core reset.
  The L2 slice grants its read and write credits again after the reset, and
  the block grants fill credits when it has reads outstanding.
* The L2 slice's end puts no credit on the port before the cycle closed by
  the eighth ``clk`` edge after ``rst_n`` rises. The block keeps a credit that
  arrives in the cycle closed by the sixth edge (the core's release on the
  fifth edge and the port's input register) and loses one that arrives a
  cycle earlier, for good: the L2 end counts it as granted and never sends it
  again. The two further cycles allow for a synchronizer at either end that
  resolves a cycle late. The bench's L2 model starts at the sixteenth edge,
  and its directed check runs at the sixth edge (passes) and the fifth (loses
  one credit of each channel).
* ``quad_ready`` is low during a core reset and while the block sends its
  blend states to the slices after either reset.
* After a control reset with quads taken since the last core reset, the
  block first writes back every dirty line and metadata word at the bases
  from before the reset and drops every cached line and word (Interface,
  Clocks and resets). ``quad_ready`` then stays low for a flush and up to the
  768 cycles of the metadata cache's sweep, not the 24 or 25 cycles of an
  idle control reset. Software may write the bases again at once.

Port budgets
------------

The constraints give each port of the top a share of the cycle outside the
block, as input and output delay against the mean clock arrival at the top's
registers. Every input is driven by a BUFx4 and every output loads 4 fF. The
minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block, each way
     - reason
   * - ``quad_`` (south)
     - ``clk``
     - 500 ps of 1 ns
     - the shader crossbar is distant
   * - ``l2_`` (north)
     - ``clk``
     - 400 ps of 1 ns
     - the L2 slice abuts the edge
   * - ``ctl_`` (west)
     - ``ctl_clk``
     - 900 ps of 2 ns
     -
   * - ``ctl_phase``, ``scan_in``, ``scan_out``
     - ``clk``
     - 500 ps of 1 ns
     -
   * - every port but ``clk``, ``scan_en`` and ``scan_mode``, in ``shift``
     - ``clk``
     - 4.0 ns of 10 ns
     - the tester's cycle

In ``func``, ``rst_n`` and ``ctl_rst_n`` carry no clock. Each must reach its
synchronizer within 500 ps of wire and buffers, and has no hold check. The
slice's ports have 300 ps outside in ``func`` and 4.0 ns in ``shift``, as
derived in Slice port budgets.

The delivered constraints source the sign-off installation's ``sdc.tcl`` for
``at_mean_arrival``, which names the register whose clock arrival is nearest
the mean as each budget's reference pin. A chip flow without that file must
define the procedure or give the reference pin itself.

L2 port
-------

* The block sends a read request or a write beat only while it holds a credit
  of that channel. The L2 slice holds at most 16 read and 16 write credits of
  the block unspent at a time.
* A read asks for 1 to 8 consecutive 32-byte sectors. They return in order and
  back to back, and reads are answered in the order in which they were sent.
* The L2 slice sends a fill beat only while it holds a fill credit, and no
  earlier than two cycles after the credit that allows it. The block grants
  fill credits a tile at a time, so that tiles arrive no faster than the
  decoder takes them.
* The L2 slice keeps the order of a write and a later read to the same sector,
  so a tile that is evicted and missed again reads back what was written.
  Whether a read sees a write to its sectors sent after it is free.

Quad port
---------

* ``quad_ready`` is a register output. A beat is taken in every cycle in which
  ``quad_ready`` is high and any ``quad_valid`` bit is set.
* Quads on the same pixel keep their program order: the lane order in a beat,
  and the beat order.

Software
--------

* Blend states are set before the quads that use them; a state rewritten while
  quads that use it are in flight gives each of them the old or the new value.
  Wait for ``STATUS.BUSY`` to be 0 first where it matters.
* ``SURF_BASE`` is 256-byte aligned and ``META_BASE`` 32-byte aligned; the
  low bits read as zero.
* A flush writes back every line and metadata word that is dirty when it
  starts. Write ``CONTROL`` bit 0 once ``STATUS.BUSY`` reads 0, because a
  flush covers only lines that quads have already written. Software reads
  the surfaces only after ``FLUSH_DONE``.
* To point a surface at a new target, software flushes it after its last
  quads as above, waits for ``FLUSH_DONE`` and then writes ``SURF_BASE`` and
  ``META_BASE``. Quads sent after the write responses use the new target.

Speed grade 1100 MHz
--------------------

The 1100 MHz grade (``rop_top_1100`` with four ``rop_slice_1100``) drops into
the place of ``rop_top``. It has revision B's function, and its ports,
registers and latencies are those of the interface document.

* Outline and pins are the release's: ``make pins-compare`` finds the grade
  top's abstract equal to the release's in outline and in every pin's
  direction, use, layer and rectangle (1,414 pins, 1,590 shapes). Power
  pins and grid are the release's.
* ``clk`` runs at 909 ps and ``ctl_clk``, still ``clk`` gated every second
  cycle, at 1,818 ps (550 MHz). The control master moves with it: it runs
  at 550 MHz from the same core clock and aligns to ``ctl_phase`` as in
  Clocks.
* The port budgets keep their absolute values: ``quad_`` 500 ps of 909,
  ``l2_`` 400 ps of 909, ``ctl_`` 900 ps of 1,818, ``ctl_phase``,
  ``scan_in`` and ``scan_out`` 500 ps of 909, and 4.0 ns of 10 ns in
  ``shift``. The slices' ports keep 300 ps outside.
* Both levels' clock trees are built from SLVT buffers, so the chip's
  insertion delays below differ from the release's.

.. list-table::
   :header-rows: 1

   * - insertion delay to the registers
     - SS
     - TT
     - FF
   * - ``clk`` pin of ``rop_top_1100``, the top's and the slices' registers
     - mean 363 ps (345 to 397 ps)
     - mean 279 ps (264 to 309 ps)
     - mean 234 ps (220 to 262 ps)
   * - ``clk`` pin of ``rop_slice_1100``
     - mean 225 ps (216 to 232 ps)
     - mean 169 ps (161 to 174 ps)
     - mean 140 ps (132 to 147 ps)

The figures are flat across both levels for the top, on the sign-off
command's extraction of the grade's final layouts (``make GRADE=1100
clock-report``, runs 032 and 033; not measured again on run 034's grade top). The ``ctl_clk`` registers stand at a
mean of 371 ps (SS), 285 ps (TT) and 239 ps (FF).

.. list-table::
   :header-rows: 1

   * - figure, grade (release)
     - ``rop_slice_1100``
     - ``rop_top_1100``
   * - power at the workload, TT
     - 89.8 mW (84.6 mW)
     - 436.3 mW with its four slices (409.9 mW)
   * - static IR drop, against 1.0% and 2.0%
     - 0.85% (0.80%)
     - 1.59% (1.50%)
   * - SLVT share of cells
     - 4.8% (0%)
     - 11.1%, the trees included (0%)

The hand-off folders are ``build/handoff/rop_slice_1100`` and
``build/handoff/rop_top_1100``, with the same files as the release's and
the grade's functional constraints as ``LEVEL.sdc``.

Hand-off views
--------------

``make handoff`` builds every view and gathers each level and revision in a
folder of its own under ``build/handoff``: ``rop_slice``, ``rop_top``,
``rop_slice_respin`` and ``rop_top_respin``, and the 1100 MHz grade's
``rop_slice_1100`` and ``rop_top_1100`` (``make handoff-1100`` alone).

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - the layout, with the standard cells' layouts merged in (at the top,
       the slice's GDS of the same revision), and each memory as an empty
       cell of its name
   * - ``LEVEL.def``, ``LEVEL.v``
     - the final placed and routed design, and its netlist
   * - ``LEVEL.lef``
     - the abstract, with every layer that the level uses blocked
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing views, one session a corner, without input drivers
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics of the final layout
   * - ``LEVEL.sdc``, ``LEVEL_shift.sdc``
     - the constraints of ``func`` and ``shift``
   * - ``MANIFEST.tsv``
     - each file's source, the stage that made it, the commit that packed the
       folder and its sha256

The kit's extraction rules have one corner, so the three SPEF files of a
revision A level hold the same extraction. The top's views time each slice by
the Liberty view of the same revision's slice. Revision B's top Liberty
differs from revision A's by 8.5 ps at most on any arc at SS (5.8 ps at TT,
3.9 ps at FF), and by 0.01 ps at most on ``quad_ready`` (``make
views-compare``, run 034).

Two checks hold revision B to the respin's rules, and each fails when a rule
is broken:

* ``make layers-LEVEL`` compares the two revisions' GDS shape by shape on every
  layer. Every layer through M1 (the front-end layers, V0 and M1) must be
  identical.
* ``make spares-LEVEL`` and ``make spares-LEVEL_respin`` list every 20 um
  square of rows with its spares by kind, check that each square holds one
  NAND2, NOR2, XOR2, inverter, AO22 (the 2:1 mux with the inverter), buffer
  and scan flop, and list the spares that a change has used and those still
  free.

Estimates
---------

* The memories (``fakeram_256x64``, ``fakeregfile_64x64`` and
  ``fakeregfile_128x64``) have a typical timing view only, which serves every
  corner with twice the cells' derate. Every figure that rests on their
  timing is an estimate.
* The memories have no layout. Their cells are empty in the GDS and must be
  replaced by the real macros' layouts, which must match the abstracts.
* Power is 84.6 mW for a slice and 409.9 mW for the top with its four slices,
  at the typical corner under the bench's workload (runs 032 and 034, both
  revisions). Each memory is counted as 4 mW, and glitch power is left out.
* The static drop rests on the same 4 mW a memory and on the bump model above.
  The slice reads 0.80% against its 1.0%, and the top 1.50% against its
  2.0% (runs 032 and 034, both revisions).
* The sign-off's DRC runs the deck on a draw of each die's windows of about
  10 um (36 of the slice's 176, 227 of the top's 1,134). Revision B, the
  masks that ship, was checked in five further draws a level, with no
  marker outside the rules that stock blocks break; run 024 lists the
  windows that no draw reached.

Building and checking
---------------------

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``rtl/``
     - RTL, one module per file: ``common/`` wrappers, ``slice/``, ``top/``
   * - ``tb/``
     - the self-checking testbench, the macro models and the pending list
       of open sign-off items
   * - ``model/``
     - reference model and the Murphi protocol models
   * - ``constraints/``
     - SDC by level and mode; ``respin/`` holds revision B's own,
       ``grade1100/`` the grade's functional constraints
   * - ``flow/``
     - one layout script per stage, per-level settings (the grade's in
       ``settings/LEVEL_1100.tcl``), and the respin's ECO stages
   * - ``eco/``
     - revision B's patches to the RTL and the tests
   * - ``grade1100/``
     - the 1100 MHz grade's own RTL patch and the release top's pin table,
       which both products' tops are placed from
   * - ``scripts/``
     - the project's own checks on layouts and RTL, and the generators of
       the grade's files and pin table
   * - ``tools/``
     - the tool layer: commands, synthesis script, layout options,
       equivalence jobs
   * - ``signoff/``
     - sign-off configurations of every product and the locked limits
   * - ``designs/``
     - design descriptions read by the sign-off command and make
   * - ``runs/``
     - the table of deciding runs, a record of each, and ``signoff.csv``
   * - ``tests/``
     - unit benches, netlist benches, the review bench, the latency probe,
       bad inputs of own checks

``make ci`` is the test command that CI runs: the reference model's tests,
the function checks of both levels with the sign-off command (lock, design,
bench, coverage, mutants), the slice's flow through global placement and the
equivalence proof of that netlist, the early sign-off of both levels, the
floorplan check, the review bench, and for the 1100 MHz grade the generated
files against a fresh generation, the lock and design checks of both grade
levels and the early check on the grade slice's synthesized netlist (about
15 minutes).

``make signoff`` rebuilds revisions A and B of both levels from the committed
files to GDS (synthesis, floorplan, placement, clock tree, route, ECO rounds
on extracted wires, final stage, GDS merge, views; then the respin's patched
tree, synthesis, ECO stages, GDS and views), runs the sign-off command whole
on ``rop_slice``, ``rop_top``, ``rop_slice_respin`` and ``rop_top_respin``
under the release bars, and the project's own checks of both revisions: flat
timing across the hierarchy in both modes at SS and FF, the clock and
utilization report, the SLVT share, the scan shift through every chain, the
four-state reset check, the floorplan check on both routed levels, the
pictures, the respin's gate count and view comparison, the equivalence proof
of every final netlist against its own RTL, the layer comparison between
the revisions and the spare report.

``make signoff-1100`` does the same for the 1100 MHz grade under
``build/grade1100``: the generated files' check, both levels rebuilt from the
grade's RTL copy, the sign-off command whole on ``rop_slice_1100`` and
``rop_top_1100`` under the release bars, and the own checks of the grade's
layouts, with the index-read check, ``make latency`` and
``make pins-compare``. ``RECORD=1`` makes either target record its
figures in ``runs/signoff.csv`` in place of the release bars, since the
sign-off command takes only one of the two in a run. A top's sign-off run
holds up to about 17 GB, so nothing large runs beside it on a 48 GB
machine.

Further targets:

* ``make handoff`` packs every level and revision, the grade's two levels
  too, with its manifest (Hand-off views).
* ``make drc-draws`` runs five further draws of the sign-off's DRC windows
  on each level of revision B.
* ``make latency`` runs three bench runs (``workload`` at an 8-cycle L2
  round trip, ``fills`` and ``miss_storm``) with a passive probe bound into
  the testbench, on the release RTL and on the grade's, and fails unless
  every pipeline latency that the probe measures is the same on both.
* ``make pins-compare`` holds the grade top's abstract to the release's:
  the same outline, and every pin with the same direction, use, layer and
  rectangle.
* ``make GRADE=1100 placed-ir-LEVEL`` estimates a level's power and static
  drop on its detailed placement, before the tree and routing, against the
  level's sign-off limit, at the sign-off's typical corner. On the release
  slice's placement it reads 85.1 mW and 0.82% where the sign-off read
  84.6 mW and 0.80% on the routed slice. At the top it reads 2.83% where the
  sign-off read 1.49%, from the drop that the layout tool finds at the
  encoder's register files, so the top's figure is no estimate of the
  sign-off's.
* ``make index-reads`` lists every read by a variable index that can pass
  the end of its array in each level's RTL.
* ``make timing-reports`` lists the hold cells on the top's worst setup
  paths with the check each serves, and the top's clock tree by region;
  ``make hold-insertion`` replays the route stage's repairs.
* ``make model``, ``make sim`` and ``make review`` run the protocol models,
  the testbench in the four-state simulator and the review bench.
* Each own check fails on a bad input: ``make layout-checks-bad``,
  ``netsim-faults-LEVEL``, ``layers-bad``, ``spares-bad``,
  ``respin-gates-bad``, ``equivalence-bad``, ``views-compare-bad``,
  ``drc-draws-bad``, ``timing-reports-bad``, ``metadata-bad``,
  ``latency-bad``, ``index-reads-bad``, ``pins-compare-bad`` and
  ``placed-ir-bad``.

The project needs the machine's sign-off command ``signoff`` (only its
SIGNOFF PASS is a sign-off), the synthesis, layout, simulation and
equivalence tools named in the tool layer's notes, OpenROAD with its ASAP7
platform (``$FLOW_HOME``), KLayout and its Python module (``$PYTHON_EXE``),
Verilator, Python 3 and make. ``.ci/run`` installs the rest from Debian's
packages. ``build/`` holds every result; each stage reruns when the content
of its inputs changes, and every result is made again from the committed
files.

Weaknesses and items not covered
--------------------------------

Release (revisions A and B):

* Hold chains at setup-critical D pins (run 023): of the 50 worst setup
  endpoints of the top, 22 end in a chain of hold buffers at the D pin,
  serving only that pin's check from a configuration register, and 20 of
  them are needed by no check that sign-off times. Revisions A and B keep
  them; the grade's hold repair pads only the ends that miss its margin.
* Clock depth (run 023): the top's registers sit 9 to 13 buffers deep,
  396 to 457 ps at SS, and the flat 5% derate costs a typical path about
  22 ps.
* The top's equivalence proof lets an x of the RTL take any value: fifteen
  reads in the encoder can pass the end of an array of 3 or 5 entries. The
  proofs list ``clk`` alone as a clock (``ctl_clk`` is made inside the top),
  hold the scan controls at 0, and check no clock crossing.
* Revision B's slice frozen table names one base net (``_31346_``) that
  gives a pin to the change and loses the via on it; at the top, the base
  nets that the change cuts or taps are renamed ``respin_NAME`` and fall
  under the table's entry for the change's own nets. The GDS comparison
  shows every layer through M1 identical.
* Revision B's flag takes its clear two ``clk`` cycles after the control
  registers change it. Revision B's constraints give the paths from
  ``ctl_clk`` to the flag two cycles, and an assertion in the patched status
  unit checks that the clear's control-clock terms change only in cycles
  with ``ctl_phase`` low. The release of a write held through a core reset
  comes from ``core_run`` on ``clk`` and is timed as one cycle.
* The release's slice hold buffers stay mostly on its port paths (991 of
  1,285), whose budgets give every input a minimum delay of 0 from the mean.

Every product:

* The DRC covers sampled windows, and the draws favour windows with
  standard cells: over the release run's draw and ten further draws of
  revision B's slice, 46 of its 176 windows were checked by none (40 of
  them over the register files); over seven draws of the top, 598 of its
  1,134. The grade's layouts had the sign-off's own draw alone.
* The top's four-state reset check releases ``ctl_rst_n`` eight cycles
  after ``rst_n``: released together, no four-state simulation can give the
  divider a known phase. In silicon the phase is set whenever ``ctl_rst_n``
  rises in the same cycle as ``rst_n`` or later.
* Power and IR drop are estimates: the memories' views are typical only and
  the sign-off command draws each slice's power at its centre.
* Beyond a 29-cycle L2 round trip the six tile reads limit the L2 figure
  (61.74 bytes a clock at 32 cycles, 50.32 at 48).
* The top's control draw of mutants catches 18 of 20 and its full draw 29
  of 30, the slice's 20 of 20 and 28 of 30; the survivors change no port or
  only delay an answer that no bound limits.
* ``BLEND_LANES`` is built at 4 only; the RTL flags any other value.
* No directed run covers a ``CONTROL`` flush that arrives while a control
  reset's write-back runs (it waits and runs after it, and one that arrives
  earlier runs first), a second control reset during that write-back, or a
  core reset during it. The sign-off
  bench's ``ctl_reset`` and the directed ``control_reset_traffic``,
  ``control_reset_target`` and ``control_reset_redo`` runs cover the
  write-back itself and a second control reset while the drop that follows
  it is pending.
* The shift constraints leave out the removal check from the reset pins to
  their synchronizers' stages, which ``scan_mode`` bypasses (a structural
  argument, written beside the exception).

The 1100 MHz grade:

* The grade's top reference still holds x from unused defaults of if and
  case chains in other units, which its equivalence proof takes as any
  value.
* ``make latency`` reads a few internal signals besides the ports, and
  takes some extremes from one bench run only; a renamed signal stops it
  rather than passing it.
* The placed IR estimate at the top disagrees with the sign-off (2.99% on
  the grade's placed top against the sign-off's figure on its routed top),
  so the top's drop before routing is judged only by its ratio to the
  release's (2.83% placed).
* The grade's layouts ran the lever experiments of runs 026 and 027 at a
  thread count other than the build's, so those figures carry the thread
  count's noise.
