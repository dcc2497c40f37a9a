Integration notes
=================

These are the rules that the chip around Foresail-ROP must keep. The ports and
registers themselves are described in the interface document.

The chip places ``rop_top``, which places the hardened ``rop_slice`` four
times. Both levels are delivered, each in two revisions: revision A is the
base layout, and revision B is the respin, which differs from it only in V1
and the layers above.

These notes describe release 1.0.1 (commit 2f20573). Its figures come from
the release run, one ``make signoff`` of every step from a clean checkout
(run 025), whose figures equal run 024's.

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
     - mean 404 ps (385 to 446 ps)
     - mean 300 ps (283 to 337 ps)
     - mean 242 ps (221 to 277 ps)
   * - ``clk`` pin of ``rop_top``, ``ctl_clk`` registers
     - mean 398 ps
     - mean 294 ps
     - mean 236 ps
   * - ``clk`` pin of ``rop_slice``
     - mean 238 ps (227 to 247 ps)
     - mean 173 ps (165 to 179 ps)
     - mean 137 ps (131 to 144 ps)

The figures are from the final layouts of revision A in the release run
(runs 024 and 025, as in run 019), flat across both levels for the top, on the
sign-off command's extraction (``make clock-report`` at the three corners). The respin moves no clock net
and no clock cell; it hangs its two new flops on existing ``clk`` leaves.

Resets
------

* ``rst_n`` and ``ctl_rst_n`` may be asserted at any time, alone or together.
  Each is synchronized inside the block. The core logic leaves reset on the
  fifth ``clk`` edge after ``rst_n`` rises, and the control registers eight
  core cycles after ``ctl_rst_n`` rises.
* The L2 slice's end of the north port must be reset with ``rst_n``. Both ends
  then start from zero credits, and no read is outstanding after a core reset.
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
  starts. Software reads the surfaces only after ``FLUSH_DONE``.

Hand-off views
--------------

``make handoff`` builds every view and gathers each level and revision in a
folder of its own under ``build/handoff``: ``rop_slice``, ``rop_top``,
``rop_slice_respin`` and ``rop_top_respin``.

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
differs from revision A's by 2.9 ps at most on any arc at SS, and by 0.01 ps
on ``quad_ready`` at every corner (runs 024 and 025).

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
* Power is 84.6 mW for a slice and 409.3 mW for the top with its four slices,
  at the typical corner under the bench's workload (runs 024 and 025,
  both revisions). Each memory is counted as 4 mW, and glitch power is left out.
* The static drop rests on the same 4 mW a memory and on the bump model above.
  The slice reads 0.80% against its 1.0%, and the top 1.50% on VDD and 1.46%
  on VSS against its 2.0% (runs 024 and 025, both revisions).
* The sign-off's DRC runs the deck on a draw of each die's windows of about
  10 um (36 of the slice's 176, 227 of the top's 1,134). Revision B, the
  masks that ship, was checked in five further draws a level, with no
  marker outside the rules that stock blocks break; run 024 lists the
  windows that no draw reached.
