006 Top placed within the period
================================

Changes from run 005:

* the codec fence covers the column alone, over the whole core height, so
  slice 3's edge registers stand above slice 3;
* the L2 pins stand at 80% to 100% of the north edge, over the column;
* each chain begins with the flop nearest its head and ends with the flop
  nearest its port, and the band between is walked as before;
* spares that stand inside the fence join it, and their spots keep clear of
  the far edges of their square, because legalization had pushed 400 of
  them out of the column and one flop into the next square;
* detailed placement repairs setup after the slew repair, with ideal clocks.

The top was then placed from the current RTL (54,536 cells, 16,854
registers, 648 clock gates).

.. list-table::
   :header-rows: 1

   * - figure, slow corner, func
     - run 005
     - this run
   * - worst slack after slew repair
     - -179.4 ps
     - -104.3 ps
   * - worst slack after detailed placement
     - -179.4 ps
     - +69.2 ps
   * - TNS
     - -6.2 ns
     - 0
   * - hold
     - -6.7 ps
     - -6.7 ps
   * - trial route overflow
     - 0
     - 0
   * - own rows used (floorplan check)
     -
     - 0.305
   * - codec fence rows used, floorplan and placed
     -
     - 0.63, 0.67

The setup repair resized 31,629 cells (15,938 of them to the other threshold
voltage, RVT and LVT only; 13% LVT after it), removed 1,698 buffers, added
3,162, and grew the area by 0.2%. After it the closest paths are logic,
with 100 to 230 ps of wire and buffers:

.. code-block:: text

   69.2 u_memory_side.u_decoder.row_data_n <- u_decoder.pixel_bytes     logic 692 buf  66 wire  35
   73.7 u_encoder.u_pack.s2_data <- u_encoder.u_pack.s1_entry          logic 641 buf 120 wire  41
   84.0 u_distributor.accept_ready <- u_distributor.lane_slice[3]      logic 558 buf 106 wire 122

On the previous RTL the same flow gave +75.8 ps, and a second placement seed
+26.9 ps with no overflow, so the margin does not rest on one draw.

Strips
------

The trial global route after stage 3, counted by the flow for each region:

.. code-block:: text

   south      516.2 x 18.4 um  overflow 0  wires across 61:117 172:472 283:509 394:129  tracks M4:382 M6:286
   north      516.2 x 35.6 um  overflow 0  wires across 61:389 172:877 283:907 394:1069 tracks M4:742 M6:556
   channel0..3  9.7-9.9 x 151.2 um  overflow 0  wires across mid: 4, 3, 7, 17
   codec       72.4 x 151.2 um  overflow 0  wires across mid:1200

The north strip carries 1,069 wires at its busiest cut, over slice 3, which
is 82% of its M4 and M6 tracks, with M2 beside them. The plan's 600 left out
the 256 bits of surface and metadata bases that run from the control
registers to the codec, the blend-state broadcast and the miss lanes. The
south strip carries 509, 76% of its tracks. The tightest gcell of the die is
at 122% beside the encoder banks, and 6.1% of the die is above 100%, which
the router can close. Over the runs the busiest north cut ranged from 895 to
1,072 wires and the south from 441 to 509.

Open
----

Hold (-6.7 ps) is at the L2 fill data input ports with ideal clocks and is
left to the repair after the clock tree. The two cross-die muxes of the
surface and metadata bases are timed within the period now, but only
because the fence holds the mux by the codec. Registering copies of the
bases beside the codec, and selecting among the copies, would remove them.
