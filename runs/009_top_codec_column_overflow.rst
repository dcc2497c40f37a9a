009 Top: global route overflows beside the codec column
=======================================================

The first clock trees and routes of the top (working trees on 26e1d45).

.. list-table::
   :header-rows: 1

   * - try
     - hold buffers after the tree
     - global route
   * - hold margin 12 ps, slow corner only, chains by location
     - 7,681
     - overflow, up to 147% west of the codec column
   * - hold margin 3 ps, slow and fast corners, chains by location
     - 9,446
     - 132% at first, hold -144 ps on scan links at the global route
   * - hold margin 3 ps, both corners, chains by clock gate
     - 5,484
     - overflow, 153% at (454.9, 193.8) um, GRT-0116

Cause: most hold buffers sat on scan links (4,100 on SI pins in the codec
units alone). Neighbours on a chain under different clock gates were up to
45 ps apart, since the tree balances gated branches coarsely. Walking the
chains gate by gate removed 42% of them. The overflow stayed: it is
horizontal, in the 10 um channel between slice 3 and the codec column and at
the column's west edge, on the decoder's row data to the fill bus, scan links
and hold buffers placed in the channel.
