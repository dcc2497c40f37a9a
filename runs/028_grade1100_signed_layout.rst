028 Grade 1100: one threshold voltage for both trees, and the reset inputs in shift
====================================================================================

Run 027's flat timing missed hold at the top's inputs at FF, because the
top's SLVT tree and the slices' LVT trees scaled apart across corners. This
run builds the slice's tree from SLVT buffers too and raises the top's hold
margins to 9 and 8 ps. Both levels were rebuilt and signed off with
``--record``; flat timing then missed one hold check in ``shift`` at FF, from
``ctl_rst_n`` to the clock divider's register, which the flow never
repaired, since the functional constraints give the reset inputs no hold
check. A reset input in shift passes its synchronizer's bypass and counts
from ``clk``'s mean arrival like any input, so the second ECO round now
also repairs the shift hold of the inputs that a level's settings name
(``shift_hold_resets``, ``rst_n`` and ``ctl_rst_n`` at the grade's top), and
the top was built and signed off again.

First build
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - slice, run 027
     - slice, run 028
     - top, run 027
     - top, run 028 first build
   * - tree: buffers, levels, latency (tree stage)
     - 818, 7, 247 to 262 ps
     - 723, 7, 228 to 242 ps
     - 1,953, 14, 145 to 398 ps
     - 1,985, 12, 147 to 364 ps
   * - registers apart by the timer, ``clk``
     - not reported
     - not reported
     - 85.9 ps
     - 79.2 ps
   * - final (flow), setup / hold
     - +24.0 / +12.2 ps
     - +27.7 / +12.1 ps
     - +15.1 / +4.1 ps
     - +11.0 / +8.9 ps
   * - sign-off, setup at SS / hold at FF
     - +29.8 / +10.5 ps
     - +34.8 / +9.9 ps
     - +16.0 / +3.1 ps
     - +20.4 / +1.5 ps (shift), +4.2 ps (func)
   * - flat timing, hold at FF, func / shift
     - both levels together
     - both levels together
     - -8.19 / -8.00 ps
     - +3.50 / -2.83 ps

.. code-block:: text

   PASS flat func  fast setup   188.92 tns       0.00  hold     3.50 tns       0.00  across slices setup   232.74 hold    13.01  ps, propagated clocks
   FAIL flat shift fast setup  5638.84 tns       0.00  hold    -2.83 tns      -2.83  across slices setup  5822.95 hold    12.10  ps, propagated clocks
   202.70 v ctl_rst_n (in)
   277.34 v u_clock_divider.toggle$_DFF_P_/D
   268.97 ^ u_clock_divider.toggle$_DFF_P_/CLK
    -2.83   slack (VIOLATED)

The divider's register stands on a late leaf of ``clk``'s tree, where the
ECO rounds move it so that ``ctl_clk``'s registers meet ``clk``'s mean, 68 ps
after the budget's reference pin at FF. The top's own sign-off passed the
same check with +1.5 ps, counted from its own reference.

Second build and sign-off
-------------------------

With the reset inputs' shift hold repaired, the second ECO round added 13
hold cells, and the top was signed off again with ``--record``. Every check
passed but crossings: the sign-off's search found both reset pins reaching
the divider's two registers in ``func``. The grade's synthesis maps each
synchronizer's test-mode bypass (``scan_mode ? pin : stage 2``) into the
divider's realign logic as an OA222 that keeps the mux's consensus term.
With ``scan_mode`` at 0 the term never changes the output, but it leaves a
structural path from the pin. The release's synthesis mapped the same RTL
to an OA33 that the constant cuts, so its search found none. Both earlier
grade tops (run 027) showed the same failure.

.. code-block:: text

   _053571_ <- OA222x2_ASAP7_75t_R _089239_
      !scan_mode, rst_n, scan_mode, !u_core_reset_sync.stage2_n, rst_n, !u_core_reset_sync.stage2_n
   FAIL  crossings    3 of 5 items passed, 145 s
         fail reset/rst_n: rst_n to u_clock_divider.ctl_phase: stage 1 of 2 (u_clock_divider.ctl_phase) must feed one flip-flop of its own clock and nothing else

The grade's configuration now lists those two crossings as scheme other,
ahead of the reset entries, with the reason; the final netlist's
equivalence proof holds the scan controls at 0 and proves the divider's
next state equal to the RTL's, where neither pin enters it. A run of the
crossings check alone on the same layout then passed 6 of 6, with the two
entries printed as not verified. The layout did not change, so the figures
below are those of record.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rop_slice_1100``
     - ``rop_top_1100``
     - release (run 025)
   * - setup at SS, hold at FF (sign-off)
     - +34.8 ps, +9.9 ps
     - +20.4 ps, +4.2 ps (func and shift)
     - slice +41.5, +13.4 ps; top +48.5, +9.7 ps
   * - flat timing, setup at SS, hold at FF, func and shift
     - both levels together
     - +20.34 ps, +3.50 ps
     - +37.98 ps, +9.76 ps
   * - clock latency, skew, port registers (sign-off, SS)
     - 218 ps, 22 ps, 9.2 ps
     - 335 ps, 67 ps, 38.1 ps
     - top 404 ps mean, port registers 39.6 ps
   * - SLVT share of cells
     - 5.0% (1,798 of 35,895)
     - 10.5% (9,838 of 93,772)
     - 0%
   * - power at the workload (TT), leakage
     - 89.7 mW, 1.08 mW
     - 435.7 mW with the slices, 0.72 mW own
     - 84.6 and 409.3 mW
   * - static IR drop
     - 0.85%
     - 1.59% (VDD), 1.55% (VSS)
     - 0.80%; 1.50%, 1.46%
   * - mutants, full and control draws
     - 28 of 30, 20 of 20
     - 29 of 30, 18 of 20
     - the same
   * - coverage, lines and branches
     - 99.5%, 99.5%
     - 99.1%, 98.2%
     - the same
   * - DRC, LVS, routing
     - pass
     - pass
     - pass

The own checks pass on these layouts: flat timing in both modes at SS and
FF, the clock report (flat: ``clk`` 315 to 382 ps at SS, mean 332 ps; the
slices' registers at a mean of 331 ps and the top's at 332 ps, and at FF
218 and 218 ps), the SLVT share, the scan shift through every chain, the
four-state reset check, the routed floorplan checks, the spare report, the
equivalence proofs (1,709 of 1,709 and 2,967 of 2,967 points), the index
reads, ``make latency`` and ``make pins-compare``.

The top's hold at FF is the thinnest figure: +4.2 ps alone and +3.50 ps flat,
against a margin of 8 ps in the flow's ECO rounds. The flow's extraction
reads those paths about 5 ps better than the sign-off's.
