004 Top, codec registers fenced to the column
=============================================

The codec and memory side (all ``u_encoder`` and ``u_memory_side`` instances
but the fill bus lanes) were put in a fence over the codec column, the full
core height, by instance name. Only registers, clock gates and macros carry
those names in the flat netlist.

After detailed placement the worst slack improved to -297.4 ps, but TNS grew
to -59.6 ns and the trial route failed:

.. code-block:: text

   south  overflow   5200 on  452 gcell edges
   north  overflow 126469 on 6435 gcell edges  wires across ... 394:2463
   codec  overflow  16732 on 1379 gcell edges
   Tightest area (442.3, 167.6) (444.6, 169.9) um: 3306% of what detailed routing can fill

Diagnosis
---------

The placer keeps every non-member out of a fence. The codec's logic has no
unit names, so all of it was pushed out of the column into the 10 um
channel beside it and the corner where that channel meets the north strip.
The placement density map showed the column's east half almost empty. A
second form, with the fence extended over the north strip above slice 3,
overflowed on 259,000 gcell edges at its first route and was stopped.

Fix
---

Run 005 gives the fence the codec's logic as well: each logic cell joins the
unit of the nearest register that it feeds.
