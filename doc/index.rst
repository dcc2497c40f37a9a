Foresail-ROP documents
======================

Foresail-ROP is the render output block of a desktop GPU, built in ASAP7 as
four hardened blend slices under one top at 1.0 GHz. These are its documents.

* Foresail-ROP specification: the design, its timing through the slice and
  the fill and eviction paths, its sizes, floorplan and clocking, the
  miss-path bandwidth, and the verification results with the command behind
  each figure.
* Interface: what is seen at the ports and registers of the top and of the
  slice.
* Units of the top: the boundaries and signals between the top's units.
* Integration notes: the rules that the chip around the block must keep.
* Design review: the faults found in the plan, their fixes and what covers
  each.
* Protocol models: the Murphi models of the tile cache, miss queue and L2
  ordering rules, and what they found.
* Slice port budgets, beside the constraints: the 300 ps outside each slice
  port.
* Layout run records (runs 001 to 007, with a summary table of their
  figures): what each placement run changed and measured.
