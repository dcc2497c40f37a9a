027 Grade 1100: the levers, a pin table and the rows under the L2 pins
=====================================================================

Run 026 left the grade's top with 89 router violations in the rows under
the L2 pins, and its pins where the pin placer put them for the grade's
netlist: ``make pins-compare`` found 2,702 differences from the release's
abstract, mostly in ``quad_color``, ``l2_fill_data`` and ``l2_wr_data``.
This run takes both levers judged at the tree stage, places the top's pins
from a table of the release top's abstract, and caps the cell density
under the L2 pins for global placement:

* hold repair pads only the ends that miss its margin (the grade's layout
  options), with the margins stated in the grade's settings: 14 and 12 ps
  in the slice, 5 and 4 ps at the top;
* the top's tree is built from SLVT buffers, with leaf clusters of 20
  registers within 24 um;
* the top's pins come from ``grade1100/rop_top_pins.tsv``, which
  ``make grade-pin-table`` writes from the release top's abstract;
* global placement holds the top's three rows under the L2 pins' span (80 to
  100% of the north edge) to 40% of cells, and the cap is lifted before the
  legalizer, which would count the endcaps under it as misplaced.

A first try of the slice with margins of 10 and 8 ps passed its sign-off
with +40.9 ps of setup and +6.9 ps of hold at FF. Flat timing at the top
reads the slice's hold 4 to 6 ps worse than the slice alone, so the margins
went up to 14 and 12 ps before the top was built again. The flow's own
changes leave the release as it was: both release levels, rebuilt with the
changed stage scripts, gave final DEFs equal line for line to run 025's.

.. code-block:: text

   pins: 1412 ports placed from rop_top_pins.tsv
   pin bands: top edge, 429.24 to 536.54 um, 6.48 um deep, at most 40%
   [INFO DRT-0199]   Number of violations = 0.
   SIGNOFF PASS rop_slice_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pins: build/grade1100/rop_top/views/rop_top.lef against build/rop_top/views/rop_top.lef: 0 differences from the release's 1414 pins and 1590 shapes of rop_top

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice, run 026
     - slice, run 027
     - top, run 026 (patched)
     - top, run 027
   * - detailed placement, setup (ideal clocks)
     - +23.1 ps
     - +23.1 ps
     - +61.8 ps (unpatched)
     - +62.6 ps
   * - tree stage, setup / hold
     - +19.7 / +8.1 ps
     - +15.5 / +14.0 ps
     - +6.4 / +7.0 ps
     - +9.0 / +5.2 ps
   * - hold cells at the tree stage; route stage; ECO rounds
     - 984; 489; 82
     - 1,021; 57; 9
     - 3,109; 2,161; not reached
     - 2,223; 759; 0
   * - clock buffers, levels, largest insertion (tree stage)
     - the release's tree
     - 818, 7, 262 ps (the release's tree)
     - 2,340, 13, 450 ps
     - 1,953, 14, 398 ps
   * - route stage's global route, worst gcell
     - no crowding reported
     - no crowding reported
     - 150% near (477, 201) um
     - 136% near (454, 196) um
   * - detailed route
     - clean
     - clean
     - 89 violations left
     - clean
   * - final (flow), setup / hold
     - +23.4 / +13.5 ps
     - +24.0 / +12.2 ps
     - no final
     - +15.1 / +4.1 ps
   * - sign-off, setup / hold
     - +31.3 / +13.4 ps
     - +29.8 / +10.5 ps
     - not run
     - +16.0 / +3.1 ps (stopped after its timing checks)
   * - SLVT share of cells
     - 3.2%
     - 4.1% (1,476 of 36,059)
     - not reached
     - 12.4% (11,724 of 94,742, the tree's 1,953 buffers included)
   * - power, static IR (sign-off)
     - 89.9 mW, 0.85%
     - 89.9 mW, 0.85%
     - not run
     - not reached
   * - clock latency, skew, port registers (sign-off, SS)
     - 233 ps, 21 ps, 7.7 ps
     - 235 ps, 21 ps, 7.4 ps
     - not run
     - not reached

Own checks on the run's layouts: the scan chains shift end to end (slice
1,013 or 1,014 flops a chain, top 6,208 or 6,213), every control output is
known from the first cycle in the four-state reset check, the routed
floorplan checks pass (channels 9.72 to 9.94 um, 167 spare squares at the
top and 40 in the slice, all whole), both final netlists are proven equal
to the grade's RTL (1,709 of 1,709 and 2,967 of 2,967 compare points), no
read by a variable index can pass the end of its array, every latency that
``make latency`` measures equals the release's, and the top's abstract
equals the release's pin for pin.

Flat timing misses hold at FF
-----------------------------

The top's sign-off passed its slack checks (+16.0 ps of setup at SS, +3.1 ps
of hold at FF), and was stopped once ``make GRADE=1100 layout-checks`` had
read its parasitics: flat timing across both levels missed hold at FF by
8.19 ps in ``func`` and 8.00 ps in ``shift``, on the top's inputs.

.. code-block:: text

   PASS flat func  slow setup    29.10 tns       0.00  hold    19.37 tns       0.00  across slices setup    61.55 hold    55.79  ps, propagated clocks
   FAIL flat func  fast setup   196.63 tns       0.00  hold    -8.19 tns    -535.65  across slices setup   220.06 hold    19.29  ps, propagated clocks
   210.93 ^ u_slice0/spare_3_5_flop1/CLK (SDFHx1_ASAP7_75t_R)      (reference pin, FF)
   258.56 v u_memory_side.u_l2_port.beat_valid$_DFF_P_/D
   253.38 ^ u_memory_side.u_l2_port.beat_valid$_DFF_P_/CLK
    -8.19   slack (VIOLATED)

Flat, the inputs' budgets count from the register nearest the mean of all
registers, which is a slice's. The top's tree was SLVT and the slices' LVT,
and the two scale apart across corners: balanced at SS, at FF the slices'
registers stand about 40 ps ahead of the top's, so an input's data, counted
from a slice register, reaches a top register before its hold window ends.
Alone, the top counts from its own registers and passes. The next build
(run 028) gives the slice's tree SLVT buffers too, so that both trees scale
alike, and raises the top's hold margins to 9 and 8 ps, since the top's own
sign-off read +3.1 ps with 5 and 4.
