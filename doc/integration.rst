Integration notes
=================

These are the rules that the chip around Foresail-ROP must keep. The ports and
registers themselves are described in the interface document.

Clocks
------

* ``clk`` enters at the middle of the south edge. The block derives
  ``ctl_clk`` itself, by gating ``clk`` every second cycle.
* The control master runs at 500 MHz from the same core clock and aligns to
  ``ctl_phase``: it drives and samples the ``ctl_`` port only on the core edges
  that close a cycle in which ``ctl_phase`` is 1. The ``ctl_`` port budgets
  (900 ps each way) count from those edges.
* No clock is asynchronous. Scan shift runs at 100 MHz with ``scan_en`` and
  ``scan_mode`` high.

Resets
------

* ``rst_n`` and ``ctl_rst_n`` may be asserted at any time, alone or together.
  Each is synchronized inside the block. The core logic leaves reset on the
  fifth ``clk`` edge after ``rst_n`` rises, and the control registers eight
  core cycles after ``ctl_rst_n`` rises.
* The L2 slice's end of the north port must be reset with ``rst_n``. Both ends
  then start from zero credits, and no read is outstanding after a core reset.
  The L2 slice grants its read and write credits again after the reset, and
  the block grants fill credits when it has reads outstanding.
* The L2 slice's end puts no credit on the port before the cycle closed by
  the eighth ``clk`` edge after ``rst_n`` rises. The block keeps a credit that
  arrives in the cycle closed by the sixth edge (the core's release on the
  fifth edge and the port's input register) and loses one that arrives a
  cycle earlier, for good: the L2 end counts it as granted and never sends it
  again. The two further cycles allow for a synchronizer at either end that
  resolves a cycle late. The bench's L2 model starts at the sixteenth edge,
  and its directed check runs at the sixth edge (passes) and the fifth (loses
  one credit of each channel).
* ``quad_ready`` is low during a core reset and while the block sends its
  blend states to the slices after either reset.

L2 port
-------

* The block sends a read request or a write beat only while it holds a credit
  of that channel. The L2 slice holds at most 16 read and 16 write credits of
  the block unspent at a time.
* A read asks for 1 to 8 consecutive 32-byte sectors. They return in order and
  back to back, and reads are answered in the order in which they were sent.
* The L2 slice sends a fill beat only while it holds a fill credit, and no
  earlier than two cycles after the credit that allows it. The block grants
  fill credits a tile at a time, so that tiles arrive no faster than the
  decoder takes them.
* The L2 slice keeps the order of a write and a later read to the same sector,
  so a tile that is evicted and missed again reads back what was written.
* Port budgets are 400 ps of the 1 ns cycle on each side of the north edge,
  because the L2 slice abuts it.

Quad port
---------

* The shader crossbar is distant, so the south port has 500 ps of the cycle on
  each side.
* ``quad_ready`` is a register output. A beat is taken in every cycle in which
  ``quad_ready`` is high and any ``quad_valid`` bit is set.
* Quads on the same pixel keep their program order: the lane order in a beat,
  and the beat order.

Software
--------

* Blend states are set before the quads that use them; a state rewritten while
  quads that use it are in flight gives each of them the old or the new value.
  Wait for ``STATUS.BUSY`` to be 0 first where it matters.
* ``SURF_BASE`` is 256-byte aligned and ``META_BASE`` 32-byte aligned; the
  low bits read as zero.
* A flush writes back every line and metadata word that is dirty when it
  starts. Software reads the surfaces only after ``FLUSH_DONE``.
