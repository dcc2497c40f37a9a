012 Slice final layout and its whole sign-off run
=================================================

RTL as of 2831b3c (the slice has not changed since), flow of f959b3d: chains
walked clock gate by clock gate, port buffers, scan controls counted from the
mean clock arrival, spares locked. ``make gds-rop_slice views``; sign-off
``signoff run signoff/rop_slice.toml`` on that layout.

.. list-table::
   :header-rows: 1

   * - figure
     - flow (own extraction)
     - sign-off
   * - clock tree latency, skew
     - 250.0 to 260.4 ps, 10.4 ps (52.8 ps over all derated ways)
     - clocks: pass
   * - setup slack, slow corner
     - +29.5 ps
     - +34.4 ps, all modes and corners pass
   * - hold slack, fast corner
     - +11.6 ps
     - +11.9 ps
   * - hold buffers
     - 1,347 (4,500 with the chains by location)
     -
   * - router violations, DRC, LVS
     - 0
     - routing, drc and lvs pass
   * - cell area, utilization
     - 8,219 um2, 0.557 of the core
     - 5,915.7 um2 of cells (fill, decap, taps aside)
   * - power, IR drop
     -
     - 84.5 mW at the workload; ir passes
   * - wire length
     -
     - 329,950 um

Verdict: SIGNOFF FAIL, 26 checks passed. gatesim failed in every run and
every start: from a random or all-ones start the RTL's assertions around the
slice were judged at the first clock edge, before the reset pipeline had
reached their units (``no_read_during_write`` in the metadata cache). record
failed, since the run was not made with ``--record``. Every other check
passed: lock, placement, size, grid, structure, design, LVS, macros, equiv,
crossings, parasitics, electrical, slack, corners, routing, coverage, rtl,
bench, exceptions, constrained, clocks, sdc, DRC, power, mutants and IR.
