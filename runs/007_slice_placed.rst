007 Slice placed with margin
============================

The slice flow now has ``scan_en`` bounded by the shift cycle, a legal stage
3 database, chains that begin and end at the flops nearest their ports,
spares kept inside their squares, and setup repair after the slew repair.

.. list-table::
   :header-rows: 1

   * - figure, slow corner, func
     - run 001
     - this run
   * - worst slack at global placement
     - -159.2 ps
     - -0.4 ps
   * - worst slack after detailed placement
     - +52.7 ps
     - +55.6 ps
   * - TNS
     - 0
     - 0
   * - hold
     - -6.5 ps
     - -6.7 ps
   * - utilization (floorplan check)
     - 0.536, keep-outs failing
     - 0.535, all checks passing
   * - trial route overflow
     - 0
     - 0

The netlist is the current RTL's (29,994 cells). The worst paths are the S4
multipliers (operand or factor to product), as before. On the previous RTL
(29,870 cells) the same flow gave +50.6 ps, two more placement seeds +54.9
and +46.2 ps, and a rebuild from synthesis gave a byte-identical database, so
the margin repeats. At global placement, before any repair, the worst
path is an S5 blend result (-0.4 ps).

The early sign-off (lock, placement taps, exceptions, constraints, SDC) passes
on the stage 3 DEF. Hold at the quad input ports (-6.7 ps, ideal clocks) is
left to the repair after the clock tree.
