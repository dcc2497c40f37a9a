005 Top, codec fence with its logic
===================================

The fence members are now found from the netlist: registers, clock gates and
macros of the codec units by name, an inferred clock gate by the registers
that it clocks, and every logic cell by the nearest register that it feeds,
searched back from all registers at once. That gave 35,076 cells of 6,467
um2. The fence still covered the north strip above slice 3 as well.

To judge the fence against a plain setting, the same netlist was also placed
without a fence at a placement density of 0.65 instead of 0.45, which also
pulls the codec together.

.. list-table::
   :header-rows: 1

   * - after detailed placement
     - fence with logic
     - no fence, density 0.65
   * - worst slack
     - -179.4 ps
     - -337.3 ps
   * - TNS
     - -6.2 ns
     - -12.9 ns
   * - trial route overflow
     - 0
     - 4 tracks in the channel beside the column

The fence was kept.

.. code-block:: text

   -179.4 u_distributor.accept_ready <- u_distributor.pending    logic 682 buf 216 wire 145 dist 5 len 340
   -177.4 scan_out <- g_slice[3].u_port.chain_out_data           wire 472 dist 384
   -126.2 g_slice[3].u_port.chain_out_data <- u_slice3/evict_valid buf 636 wire 219 dist 186
   -107.4 u_memory_side.u_meta_cache.c_base <- u_way0.u_macro    logic 287 buf 427 dist 289

Diagnosis
---------

* Slice 3's edge registers (``g_slice[3].u_port``) belong in the north strip
  above slice 3, but that part of the strip was inside the fence, so they
  were pushed to the channel west of slice 3.
* The chains ended where their last row of the band ended, not beside the
  port. In a band through the slice row, the last row's westmost flop may be
  in a channel 300 um from the west edge.
* The distributor's ready logic (682 ps of logic) gathers the four slices'
  state across the south strip, 340 um of wire in a cycle.

Fix
---

Run 006: the fence covers the column only, the L2 pins move to 80-100% of
the north edge, each chain begins with the flop nearest its head and ends
with the flop nearest its port, and detailed placement repairs setup after
the slew repair.
