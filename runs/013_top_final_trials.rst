013 Top: first whole sign-off run and the power grid
====================================================

The top on the RTL of aee3265 and the flow of 8c37e30, judged whole by the
sign-off command (stopped during its last checks, after IR drop).

Passed: lock, placement, grid, design, crossings, coverage, equiv,
parasitics, corners, macros, bench, rtl, power, LVS, routing and mutants.
Failed:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - change
   * - size
     - the pending row for the size had nothing under it (52,550 cells)
     - row removed
   * - structure
     - constant ``ctl_bresp`` and ``ctl_rresp``; unread low address bits and
       the fill id and last flag
     - listed under ``[[allow]]`` with their reasons
   * - electrical
     - ``rst_n`` and ``ctl_rst_n`` met logic with no buffer: repair had taken
       their port buffers off
     - a buffer on every input that meets logic; kept on the reset ports
   * - slack
     - shift removal from ``ctl_rst_n`` to its synchronizer's first stage,
       -105 ps at the slow corner
     - left out in shift, where ``scan_mode`` bypasses the stages
   * - gatesim
     - every run and start stopped at the first edge on an assertion judged
       before the reset pipeline had reached its unit
     - assertions wait for five cycles of their unit's reset
   * - ir
     - 9.02% on VDD, 8.33% on VSS (limit 2%), 63 mV at slice 3; 405 mW at
       the typical corner
     - see below

IR drop, ``signoff run signoff/rop_top.toml --only power,ir`` on each grid:

.. list-table::
   :header-rows: 1

   * - grid
     - feed
     - VDD
     - VSS
   * - M7, M8, M9 straps at 10.8, 20, 40 um
     - 52 points a rail
     - 9.02%
     - 8.33%
   * - at 5.4, 8, 8 um
     - 16 um pads, 456 and 312 points
     - 2.36%
     - 2.68%

With the closer straps the worst standard cell reads 4.6 mV (VDD) and
7.0 mV (VSS), about 1%, and the slices' pins 0.1 mV; the rest is at the two
encoder banks, 8.4 um wide, whose M4 rails met the 5.4 um M5 straps in one
or two places. The memories now take M5 straps of their own at 1.08 um,
joined to the M6 straps.

At 1.08 um the memories' M5 straps took a quarter of M5 over them, and the
decoder's unpack paths beside the encoder banks reached -13.6 ps after the
ECO stage (-10.6 ps after a second ECO round). At 2.16 um, with the second
round, the top closes at +9.9 ps of setup and +11.0 ps of hold on the flow's
own extraction (run 014).
