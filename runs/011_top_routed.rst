011 Top routed
==============

With the fence removed before the clock tree (its cells stay where placed),
the top routes. Netlist of 26e1d45's RTL, flow of b6ba42e less the memory
gap.

.. list-table::
   :header-rows: 1

   * - figure
     - run 010
     - this run
   * - clock tree latency (estimate, slices' pins included)
     - 264 to 631 ps
     - 182 to 424 ps
   * - largest slew at a register
     - 172 ps
     - 52 ps
   * - clock wire
     - 99,945 um
     - 41,750 um
   * - hold buffers after the tree
     - 3,044
     - 2,718
   * - setup, hold after the tree (estimate)
     -
     - +6.5 ps, +6.9 ps
   * - global route
     - overflow
     - no overflow
   * - setup, hold after route, extracted
     -
     - +33.1 ps, -0.35 ps
   * - router violations
     -
     - 2

Both router markers are M4 spacing at memories of the codec column: between
the two encoder banks, which were stacked with no gap, and between a wire
and a metadata way at the east edge. The memories in the column now keep a
0.54 um gap in their stacks.
