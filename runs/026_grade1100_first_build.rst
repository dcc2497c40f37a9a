026 Grade 1100: first build, SLVT on repair alone
=================================================

The 1100 MHz grade's first build (``make GRADE=1100``) took both levels
from the release's flow with three changes only: the functional
constraints at 909 ps, revision B's function in the RTL (the respin's
patches applied as logic) and SLVT cells offered to repair beside RVT and
LVT. Synthesis still maps to RVT and LVT alone. The clock tree, hold
repair and floorplan are the release's. The first top was built before
the encoder's in-range reads joined the grade's RTL, the second after.

The slice closed at once. The top closed too without the encoder patch,
with +10.6 ps in the flow's own final timing, but with it the route stage
left 89 violations in the top rows under the L2 pins, where the release's
own hotspot lies, and its extraction refused the layout. Two of the
plan's levers were then judged at the tree stage on the patched top
(4 threads each, so their figures carry the thread count's noise against
the 8-thread build).

.. code-block:: text

   SIGNOFF PASS rop_slice_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   [INFO DRT-0199]   Number of violations = 89.
   [ERROR RCX-0577] 23 faults of the layout; no parasitics are kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (flow's own timing unless named)
     - release slice (run 025)
     - grade slice
     - grade top, no encoder patch
     - grade top, encoder patch
   * - synthesis, worst slack before repair
     - not compared
     - -42.9 ps (S4 products)
     - -223.2 ps (distributor, fanout 110)
     - -184.9 ps
   * - detailed placement, setup (ideal clocks)
     - not compared
     - +23.1 ps
     - +61.8 ps
     - not recorded
   * - tree stage, setup / hold
     - not compared
     - +19.7 / +8.1 ps
     - +4.1 / +6.8 ps
     - +6.4 / +7.0 ps
   * - hold cells added at the tree stage and at route
     - not compared
     - 984 and 489
     - 3,556 and 3,144
     - 3,109 and 2,161
   * - final, setup / hold
     - +41.5 / +13.4 ps (sign-off)
     - +23.4 / +13.5 ps; sign-off +31.3 / +13.4 ps
     - +10.6 / +11.5 ps
     - no final: 89 router violations
   * - SLVT share of cells
     - 0%
     - 3.2% (1,160 of 36,492)
     - not measured
     - no final
   * - clock latency and skew (sign-off, SS)
     - 238 ps mean
     - 233 ps, skew 21 ps, port registers 7.7 ps from the mean
     - not run
     - not run
   * - power (sign-off, TT workload)
     - 84.6 mW
     - 89.9 mW (leakage 1.06 mW)
     - not run
     - not run
   * - static IR drop (sign-off)
     - 0.80%
     - 0.85%
     - not run
     - not run

The grade slice's sign-off ran with ``--record`` (the record check is then
not applicable) and passed every other check: setup +31.3 ps at SS, hold
+13.4 ps at FF, 0 DRC markers, mutants 93.3% and 100%, coverage 99.5% and
99.5%. Its rows were not kept, since the levers below change the slice too.

Route congestion of the patched top
-----------------------------------

.. list-table::
   :header-rows: 1

   * - route stage
     - release top (run 025)
     - grade top, encoder patch
   * - incremental global route overflow before its reroute
     - 640
     - 1,008
   * - tracks over 115%, worst
     - 6,552, 140% near (489, 194) um
     - 15,715, 150% near (477, 201) um
   * - detailed route
     - 17,045 to 0 in six passes
     - 26,046 to 89 (48 end-of-line keep-out, 24 end-of-line spacing, 11
       shorts, 2 opens)

Every violation lies between x = 470 and 495 um in the top 11 um of the
core, under the L2 pins (80 to 100% of the north edge). Cell counts in that
corner after detailed placement are the release's within a few percent, so
the crowding comes from the route stage's repairs and the wires to the
pins, not from the placement.

The worst setup paths
---------------------

At the top the worst setup paths run from the ``quad_`` inputs into the
distributor through three to eight hold buffers. Timed alone at FF in
``func``, ``u_distributor.lane_word[0][150]`` keeps +40.0 ps of hold with
its five buffers (58 ps at FF, 145 ps at SS): its clock comes through a
clock gate and stands 23 ps after the budget's reference pin at FF, so the
input's hold check needs about 18 ps of the chain, and the rest is what
the repair kept in hand.

.. code-block:: text

   242.5 ^ g_slice[1].u_port.bs_const_n[12]$_DFF_P_/CLK   (reference pin, FF)
   243.2 v quad_color[120] (in)
   268.2 v hold19229/Y ... 314.6 v hold19233/Y
   265.5 ^ u_distributor.lane_word[0][150]$_DFFE_PP_/CLK
    40.0   slack (MET)

Levers at the tree stage
------------------------

.. list-table::
   :header-rows: 1

   * - tree stage of the patched top
     - as built
     - hold repair pads only ends that miss
     - SLVT tree, clusters of 20 within 24 um
   * - setup / hold
     - +6.4 / +7.0 ps
     - +5.0 / +3.4 ps
     - +9.6 / +6.8 ps
   * - hold cells at the tree stage; at route
     - 3,109; 2,161
     - 2,844; 551
     - 2,870; 3,630
   * - clock buffers, levels, latency
     - 2,340, up to 13, 208 to 450 ps
     - the same
     - 1,961, up to 15, 146 to 402 ps
   * - registers apart by the timer, ``clk``
     - 100.7 ps
     - the same
     - 89.8 ps
   * - route stage
     - overflow 1,008, 89 violations left
     - overflow 1,205, 461 violations after five passes (stopped)
     - overflow 795, 271 violations after five passes (stopped)

Hold repair that pads only the ends that miss its margin cut the route
stage's hold cells from 2,161 to 551; the cells it no longer adds stood at
ends that already met the margin. The SLVT tree took 48 ps off the largest
insertion and 379 buffers off the tree, so the 5% derate on it costs each
path less. Neither lever alone cleared the corner under the L2 pins.

Next
----

Run 027 takes both levers and caps the cell density in the three rows
under the L2 pins.
