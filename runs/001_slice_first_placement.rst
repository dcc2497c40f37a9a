001 Slice, first placement of the complete RTL
==============================================

The inherited flow placed the 29,870-cell slice netlist in the 101.088 x
151.2 um outline. Global placement read -159 ps and detailed placement +52.7
ps, and the floorplan check failed on keep-outs.

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_fill.data_q[254]$_DFF_P_
      117  292.01 1217.84  303.01  303.01 ^ scan_en (in)
                                -159.16   slack (VIOLATED)

   FAIL keepouts: 125 cells in macro halos or outside the core

Diagnosis
---------

* The layout constraints leave ``scan_en`` free with an input delay of 0,
  so its 8,000 loads were timed as a 1 GHz data path. Before repair the
  port drives 117 pins directly, and the worst path of the stage is this
  net, not logic. Its run-to-run spread (-159 ps here, -317 ps in an earlier
  run) came from how much of the net timing-driven placement happened to
  buffer.
* The floorplan check reads the stage 3 DEF, which was saved before
  legalization. Global placement spreads cells up to 2 um into the halos
  beside the banks' pins. A test that gave global placement hard placement
  blockages over the halos left the count unchanged (107 cells either way),
  so the placer does not honour blockages. The rows, however, are cut around
  every halo, so the legalizer cannot put a cell there.

Fix
---

* ``scan_en`` changes only between shift and capture, on the tester's 10 ns
  cycle. The layout branch of the constraints bounds it with a 10 ns
  maximum delay and keeps the usual hold check. The signed-off constraints
  are unchanged.
* Stage 3 legalizes after the spares and the scan stitch and before it saves
  the database, so the checked placement is the legal one.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (run 007)
   * - worst slack at global placement
     - -159.2 ps
     - -0.4 ps
   * - worst slack after detailed placement
     - +52.7 ps
     - +55.6 ps
   * - cells in halos
     - 125
     - 0

Hold (-6.5 ps) is at the quad input ports with ideal clocks and is left to
the repair after the clock tree.
