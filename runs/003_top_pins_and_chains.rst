003 Top, L2 pins, scan chains by band and a legal stage 3
=========================================================

Changes from run 002:

* ``scan_en`` bounded by 10 ns in the layout constraints (run 001), and
  every clock gate on ``scan_en``;
* the L2 pins on the north edge from 70% to 100%, over slice 3 and the codec
  column, which hold the L2 port logic;
* one band of flops per chain, with equal counts, walked in a serpentine from
  the head's side to the tail's side, and the scan outputs spread up the west
  edge, so that each chain ends beside its own port;
* legalization before stage 3 saves, and a per-strip report of the trial
  global route.

After detailed placement the worst slack was -421.8 ps (TNS -23.4 ns), and
the trial route had no overflow, against 336 gcell edges before.

.. code-block:: text

   -421.8 u_memory_side.u_meta_cache.c_base <- victim_toggle   logic 275 buf 810 wire 198 dist 210 len 790
   -352.2 u_memory_side.u_meta_cache.enc_meta_ready <- b_tagword logic 202 buf 685 wire 310 dist 76 len 793
   -327.1 u_memory_side.u_fill_bus.g_lane[0].request_wo <- u_slice3/scan_out  buf 910 dist 543

   north  516.2 x 35.6 um  overflow 0  wires across 61:629 172:1184 283:1208 394:1339

Diagnosis
---------

* ``c_base`` takes ``meta_base[32*base_surface ...]``, where the select comes
  from the metadata read and the four bases from the control registers at
  the west edge. Placement put the 108-bit mux by the bases, at x 100 um, so
  the select ran 350 um west and the result back east in one cycle. The rest
  of the metadata cache was drawn along the north strip with it: a path that
  starts and ends 76 um apart ran 793 um.
* One chain still began near slice 0. Timing-driven placement had buffered
  slice 3's ``scan_out`` towards the old port, and the stitch took the last
  of those buffers, near the west edge, as the chain's head.
* The north strip carried 1,339 wires over slice 3, more than its M4 and M6
  tracks (1,298), because the codec's own logic had spread into it.

Fix
---

Run 004 holds the codec to the column. The stitch now removes the buffers
after a slice's ``scan_out`` and starts the chain at the slice's pin. Run 006
notes the RTL change that removes the cross-die mux.
