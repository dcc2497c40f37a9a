008 Slice routed to GDS
=======================

The slice goes on from detailed placement through the clock tree, global and
detailed route, an ECO on the extracted wires, the final stage and the GDS
merge (commits 881ceab and 4e1e791). Figures are the flow's own extraction,
at the slow corner for setup and at the fast corner for hold.

.. list-table::
   :header-rows: 1

   * - figure
     - first route (881ceab)
     - port buffers in (4e1e791)
   * - clock tree latency, skew (estimate)
     - 248 to 267 ps, 19 ps
     - about the same
   * - setup after route, extracted
     - +30.8 ps
     - not recorded
   * - hold after route, extracted
     - +9.3 ps
     - not recorded
   * - setup, hold after the ECO stage
     - +30.7 ps, +14.2 ps
     - +45.5 ps, +11.6 ps
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - cell area, utilization
     - 8,397 um2, 57%
     - 8,319 um2, 56%

The first version of the final stage extracted once with two corners loaded,
which annotated the slow corner only; the fast corner then read -13 ps of
hold into the register files. Each corner now reads the written SPEF, and
the figures above agree with the ECO stage's own.

A whole sign-off run on the first layout passed slack (36 of 36), routing,
placement, grid, LVS, coverage and corners; it failed electrical (70 ports
without a buffer, now buffered) and parasitics, and its netlist checks
stopped on a spare tie cell and its net sharing one name (renamed). The
bench checks of that run read a bench in the middle of a change and are not
counted.
