014 Top final layout and its whole sign-off run
===============================================

RTL frozen at b1f572a, flow of 4c72dc2: memories with their own M5 straps
at 2.16 um, M7, M8 and M9 straps at 5.4, 8 and 8 um, a second ECO round,
port buffers kept on the reset ports. ``make gds-rop_top``, then
``signoff run signoff/rop_top.toml --record``.

.. list-table::
   :header-rows: 1

   * - figure
     - flow (own extraction)
     - sign-off or own check
   * - clock tree latency (estimate)
     - 239 to 487 ps, slices' pins included
     - flat: clk registers 413 to 498 ps at SS, mean 436 ps for the top's and
       the slices' registers alike; ``ctl_clk`` registers mean 482 ps
   * - setup, slow corner
     - +9.9 ps (after the second ECO round; -13.6 ps after the first with
       1.08 um memory straps)
     - every setup item passes; flat +0.68 ps
   * - hold, fast corner
     - +11.0 ps
     - func passes (flat +10.99 ps); shift misses by 26.7 ps at the control
       inputs (flat -26.45 ps)
   * - router violations
     - 0
     - routing passes
   * - IR drop
     -
     - 2.36% VDD, 2.72% VSS (9.0% and 8.3% in run 013)
   * - port-register skew
     -
     - ``ctl_phase``'s register 57.3 ps from the mean at SS, the rest within
       50 ps
   * - routed floorplan check
     - channels, aspect 2.59, pins, chains, clock gates pass
     - one spare square short of its INVx1

The full verdict and every failed item are in the README and on
``signoff/pending``.
