Interface
=========

This is what is seen at the ports and registers of ``rop_top``, and at the
ports of the hardened slice ``rop_slice``. Every number that a testbench needs
is given here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assertion, low for at least
       eight core cycles in test mode
   * - ``ctl_rst_n``
     - in
     - control reset, active low, asynchronous assertion, low for at least
       eight core cycles
   * - ``ctl_phase``
     - out
     - ``clk`` register, high in the core cycle whose closing edge is a
       ``ctl_clk`` rising edge
   * - ``scan_en``
     - in
     - scan shift enable, 0 in function
   * - ``scan_mode``
     - in
     - test mode, 0 in function; takes the resets straight from their pins
   * - ``scan_in[7:0]``
     - in
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - scan chain outputs

``ctl_clk`` is ``clk`` divided by two inside the block. It rises at the
closing edge of every core cycle in which ``ctl_phase`` is 1. The control
master outside samples and drives the ``ctl_`` port on those edges only,
following ``ctl_phase``.

The divider has no reset and runs through both resets. Its phase is set when
``rst_n`` rises while the control domain is still in reset, which is the
case whenever ``ctl_rst_n`` rises in the same cycle as ``rst_n`` or later.
``ctl_phase`` is then 0 in the cycle after the third rising edge of ``clk``
after ``rst_n`` rises and 1 in the cycle after the fourth, so ``ctl_clk``
rises at the fifth edge and at every second edge from then on. The
``ctl_clk`` period that ends at the fifth edge lasts two or three core
cycles, never fewer. In test mode (``scan_mode`` 1) the same happens one
edge after ``rst_n`` rises instead of three, provided ``ctl_rst_n`` is still
low at that edge, and ``ctl_clk`` rises at the third edge. A reset of either
domain alone leaves ``ctl_phase`` alternating in every cycle.

Each reset is synchronized to its own clock in two stages and then sent
through a short register pipeline. The core logic leaves reset on the fifth
``clk`` edge after ``rst_n`` rises, and the slices one edge later.
``ctl_awready``, ``ctl_wready`` and ``ctl_arready`` rise 9 or 10 core cycles
after ``ctl_rst_n`` rises alone, and 9 or 11 when both resets rise together,
the first figure when ``ctl_phase`` is 1 in the cycle of the rise. After a
control reset alone, ``quad_ready`` rises 24 or 25 core cycles after
``ctl_rst_n`` rises, by the same rule, when no quad has been taken since the
last core reset or the last retirement of an old target (below). Otherwise it
rises once that retirement ends.

A core reset (``rst_n`` low, ``ctl_rst_n`` high):

* keeps every control register and ``FLUSH_DONE``;
* invalidates the tile caches and the metadata cache without writing anything
  back (the metadata cache sweeps its 256 sets in the 256 cycles after the
  reset ends, and ``BUSY`` is 1 meanwhile);
* empties every queue and buffer, and clears the L2 credit counters;
* holds ``quad_ready`` low;
* from the fourth core cycle after ``rst_n`` falls, sends no L2 read, write
  or fill credit, and ignores ``l2_rd_credit``, ``l2_wr_credit`` and
  ``l2_fill_*``. Before that cycle the north port may still send and take;
* holds ``ctl_awready`` and ``ctl_wready`` low, so no register is written
  while the core is in reset. Reads are still answered.

After the core reset ends, the block sends all eight blend states to the
slices again and keeps ``quad_ready`` low until that is done.

A control reset (``ctl_rst_n`` low, ``rst_n`` high) restores every control
register to its reset value, clears ``FLUSH_DONE`` and holds the ``ctl_``
handshake outputs low, from the third ``ctl_clk`` edge after ``ctl_rst_n``
falls. Before that edge the control port may still take and answer
transfers. Quads in flight complete, using the blend states that their slice
holds when they reach it. After the control reset ends, the block sends all
eight (default) blend states to the slices again and keeps ``quad_ready`` low
until that is done.

The caches may still hold lines, metadata words and misses of the target that
was in force before a control reset. Every tile read, metadata read and
write-back that they cause is sent at the bases from before the reset. Once
the quads taken before the reset are written, the block writes back every
dirty tile-cache line and metadata word at those bases and then drops every
line and word. Only then does it use the base registers as they are, which is
their reset value or what software has written since. This retirement of the
old target holds ``quad_ready`` low, and reads as ``BUSY`` until its
write-back ends. It sets no ``FLUSH_DONE`` and does not read as
``FLUSHING``. A flush started during its write-back runs after it, and one
started earlier runs first. A further control reset does not cancel a drop
that a retirement or a base write has asked for. When no quad has been taken
since the last core reset or the last retirement, a control reset retires
nothing.

South port: quads
-----------------

A beat carries up to four quads, one in each lane ``i`` (0 to 3), and is
taken in a cycle in which ``quad_ready`` is high and at least one
``quad_valid`` bit is set. ``quad_ready`` is a register output and does not
depend on ``quad_valid``. Lane order is program order, and beats are in
program order.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - lane ``i`` field
   * - ``quad_valid``
     - 4
     - bit ``i``
   * - ``quad_color``
     - 512
     - ``[128*i+127 : 128*i]``, four pixels of 32 bits
   * - ``quad_coverage``
     - 16
     - ``[4*i+3 : 4*i]``, one bit a pixel
   * - ``quad_tile``
     - 96
     - ``[24*i+23 : 24*i]``, index of the 8x8 tile in the surface
   * - ``quad_pos``
     - 16
     - ``[4*i+3 : 4*i]``, ``{qy[1:0], qx[1:0]}``, the quad's 2x2 cell in the tile
   * - ``quad_state``
     - 12
     - ``[3*i+2 : 3*i]``, blend state index
   * - ``quad_ready``
     - 1
     - out

Pixel ``p`` of a quad (0 to 3) is at ``x = 2*qx + p[0]``, ``y = 2*qy + p[1]``
in its tile. Its color is bits ``[32*p+31 : 32*p]`` of the lane's color, and
channel ``c`` (0 red, 1 green, 2 blue, 3 alpha) is byte ``c`` of the pixel.
Coverage bit ``p`` enables the pixel's write. The render target is the
blend state's surface. A quad goes to slice ``quad_tile[1:0]``.

Blend
-----

Each covered pixel is blended with the pixel that the surface holds, in
program order per pixel. With source ``S`` (the quad's color), destination
``D``, the state's constant ``C``, channel ``c``, and the color factors and
operation for channels 0 to 2 and the alpha ones for channel 3:

.. list-table::
   :header-rows: 1

   * - code
     - factor
     - value for channel ``c``
   * - 0
     - zero
     - 0
   * - 1
     - one
     - 255
   * - 2
     - source color
     - ``S[c]``
   * - 3
     - one minus source color
     - ``255 - S[c]``
   * - 4
     - destination color
     - ``D[c]``
   * - 5
     - one minus destination color
     - ``255 - D[c]``
   * - 6
     - source alpha
     - ``S[3]``
   * - 7
     - one minus source alpha
     - ``255 - S[3]``
   * - 8
     - destination alpha
     - ``D[3]``
   * - 9
     - one minus destination alpha
     - ``255 - D[3]``
   * - 10
     - constant color
     - ``C[c]``
   * - 11
     - one minus constant color
     - ``255 - C[c]``
   * - 12
     - constant alpha
     - ``C[3]``
   * - 13
     - one minus constant alpha
     - ``255 - C[3]``
   * - 14
     - source alpha saturate
     - ``min(S[3], 255 - D[3])`` for ``c`` < 3, 255 for alpha
   * - 15
     - (reserved)
     - 0

With ``fs`` and ``fd`` the source and destination factor values and
``div255(x) = floor((x + 127) / 255)``:

.. list-table::
   :header-rows: 1

   * - code
     - operation
     - result ``R[c]``
   * - 0
     - add
     - ``min(255, div255(S[c]*fs + D[c]*fd))``
   * - 1
     - subtract
     - ``div255(max(0, S[c]*fs - D[c]*fd))``
   * - 2
     - reverse subtract
     - ``div255(max(0, D[c]*fd - S[c]*fs))``
   * - 3
     - min
     - ``min(S[c], D[c])``
   * - 4
     - max
     - ``max(S[c], D[c])``
   * - 5 to 7
     - (reserved)
     - as add

The stored channel is ``R[c]`` where the pixel is covered and the state's
write mask bit ``c`` is set, and ``D[c]`` otherwise.

North port: L2
--------------

All L2 transfers are 32-byte sectors. Addresses are byte addresses.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``l2_rd_valid``
     - out
     - read request
   * - ``l2_rd_addr[31:0]``
     - out
     - address of the first sector (bits 4:0 zero)
   * - ``l2_rd_len[2:0]``
     - out
     - sectors minus one (1 to 8 sectors)
   * - ``l2_rd_id[3:0]``
     - out
     - request id
   * - ``l2_rd_credit``
     - in
     - one read request credit each cycle it is high
   * - ``l2_wr_valid``
     - out
     - write beat
   * - ``l2_wr_addr[31:0]``
     - out
     - sector address of the beat
   * - ``l2_wr_data[255:0]``
     - out
     - sector data, byte ``j`` at bits ``[8*j+7 : 8*j]``
   * - ``l2_wr_mask[31:0]``
     - out
     - byte enables
   * - ``l2_wr_last``
     - out
     - last beat of a tile or of a metadata write-back
   * - ``l2_wr_credit``
     - in
     - one write beat credit each cycle it is high
   * - ``l2_fill_valid``
     - in
     - fill beat
   * - ``l2_fill_id[3:0]``
     - in
     - id of the read that the beat answers
   * - ``l2_fill_data[255:0]``
     - in
     - sector data
   * - ``l2_fill_last``
     - in
     - last sector of the read
   * - ``l2_fill_credit``
     - out
     - one fill beat credit each cycle it is high

The block sends a read request or a write beat only while it holds a credit
of that channel, and spends one for each. The L2 slice sends a fill beat only
while it holds a fill credit. Credits start at zero after a core reset at both
ends. The L2 slice holds at most 16 read credits and 16 write credits of the
block unspent at a time.

A read's sectors return in order and back to back, and reads are answered in
the order in which they were sent. The L2 slice keeps the order of a write and
a later read to the same sector. Whether a read sees a write to its sectors
sent after it is free. A fill beat comes no earlier than two cycles after the
fill credit that allows it. These are integration rules (see the integration
notes).

Control port
------------

AXI4-Lite slave on ``ctl_clk``, 32-bit data, 12-bit addresses. The ``ctl_``
port has the usual channels: ``ctl_awvalid``, ``ctl_awready``,
``ctl_awaddr[11:0]``, ``ctl_wvalid``, ``ctl_wready``, ``ctl_wdata[31:0]``,
``ctl_wstrb[3:0]``, ``ctl_bvalid``, ``ctl_bready``, ``ctl_bresp[1:0]``,
``ctl_arvalid``, ``ctl_arready``, ``ctl_araddr[11:0]``, ``ctl_rvalid``,
``ctl_rready``, ``ctl_rdata[31:0]``, ``ctl_rresp[1:0]``. Address bits 1:0 are
ignored. The slave takes one write and one read at a time. Every response is
OKAY. An address with no register reads as 0 and ignores writes. Write
strobes select the bytes written.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - ``0x000 + 8*i``
     - ``BLEND_CTRL(i)``, ``i`` = 0 to 7
     - RW
     - ``0x0F001001``
     - blend state ``i``, fields below
   * - ``0x004 + 8*i``
     - ``BLEND_CONST(i)``
     - RW
     - 0
     - constant color, RGBA8, red in bits 7:0
   * - ``0x040 + 8*s``
     - ``SURF_BASE(s)``, ``s`` = 0 to 3
     - RW
     - 0
     - surface base address, bits 7:0 read as 0
   * - ``0x044 + 8*s``
     - ``META_BASE(s)``
     - RW
     - 0
     - metadata base address, bits 4:0 read as 0
   * - ``0x060``
     - ``CONTROL``
     - WO
     - 0
     - bit 0: write 1 to start a flush; bit 1: write 1 to clear the event counters
   * - ``0x064``
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``BUSY``; bit 1 ``FLUSH_DONE`` (set when a flush ends, write 1 to clear); bit 2 ``FLUSHING``
   * - ``0x068``
     - ``QUAD_COUNT``
     - RO
     - 0
     - quads taken at the south port
   * - ``0x06C``
     - ``MISS_COUNT``
     - RO
     - 0
     - tile-cache misses sent to the fill controller
   * - ``0x070``
     - ``FILL_COUNT``
     - RO
     - 0
     - tiles decoded into the slices
   * - ``0x074``
     - ``EVICT_COUNT``
     - RO
     - 0
     - tiles encoded and written back

``BLEND_CTRL`` fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - color source factor
   * - 7:4
     - color destination factor
   * - 10:8
     - color operation
   * - 15:12
     - alpha source factor
   * - 19:16
     - alpha destination factor
   * - 22:20
     - alpha operation
   * - 27:24
     - channel write mask, bit 0 red
   * - 29:28
     - surface
   * - others
     - read as 0

``BUSY`` is 1 while any quad, miss, fill, eviction or metadata write-back is
in flight, and while an old target is written back after a control reset
(Clocks and resets). ``BUSY`` does not cover a flush. ``FLUSHING`` does, until
``FLUSH_DONE`` is set. ``FLUSHING`` reads 0 for one control cycle before
``FLUSH_DONE`` reads 1. The event counters count in the core clock domain,
wrap at 2^32 and are cleared by a core reset or by ``CONTROL`` bit 1.

A quad uses one blend state whole, surface and factors together: the one
that the registers held when the quad was taken. A write applies to every
quad taken after its write response, and to none taken before the write was
accepted; a quad taken in between may use either. A control reset counts as
a write of the reset values, accepted when the reset begins and answered when
``quad_ready`` rises after the resend. After a blend-state write,
``quad_ready`` is low from the core cycle after the first in which the write
response is on the port, and the write response is not delayed. Any write to
a blend-state register, whatever its strobes, holds quads off as a state
write does.

A write to ``SURF_BASE(s)`` or ``META_BASE(s)``, whatever its strobes, also
holds quads off as a state write does and, once a metadata word of ``s`` has
been cached since the last sweep of ``s`` or the last reset, for the 768
cycles of the metadata cache's sweep as well. The block drops every clean
tile-cache line and metadata word of surface ``s``. Quads taken after the
write response therefore read the new target and its metadata, and nothing
of the old target is read again. Dirty lines and metadata words stay, and
are written back at the base in force when they leave, so software writes a
base only while its surface has no dirty line: after a flush that follows
the surface's last quads, or with the value that the base already held.
After a control reset no line is dirty (Clocks and resets), so the bases can
be written again at once.

A flush writes back every tile-cache line and metadata word that is dirty when
the flush starts, leaves them valid and clean, and then sets ``FLUSH_DONE``.
Quads that arrive during a flush are blended as usual, and whether their
lines are written back by that flush is free.

Memory image
------------

Tile ``t`` of surface ``s`` starts at ``SURF_BASE(s) + 256*t``. Its metadata
byte is at ``META_BASE(s) + t``.

.. list-table::
   :header-rows: 1

   * - bits of the metadata byte
     - field
   * - 1:0
     - mode: 0 raw, 1 plane, 2 delta, 3 reserved
   * - 4:2
     - sectors minus one
   * - 7:5
     - 0

A fill reads 8 sectors for raw, 1 for plane, the stored count for delta, and
1 for the reserved mode. An eviction writes the sectors of the mode that the
encoder chooses and then the metadata byte, which is ``0x1C`` for a raw tile.
A byte of 0 also reads as a raw tile.

Codec
-----

A row is eight pixels, pixel ``x`` at bits ``[32*x+31 : 32*x]``. In raw mode
sector ``y`` holds row ``y``.

In plane mode, with ``P(x, y, c)`` the pixel channels,
``dx[c] = P(1,0,c) - P(0,0,c)`` and ``dy[c] = P(0,1,c) - P(0,0,c)`` (all
modulo 256). The tile fits a plane when every
``P(x, y, c) = P(0,0,c) + x*dx[c] + y*dy[c]`` modulo 256. The one sector holds
``P(0,0)`` in bits 31:0, ``dx`` in bits 63:32 and ``dy`` in bits 95:64, byte
``c`` for channel ``c``, and zero above.

In delta mode, ``d(x, y, c) = P(x, y, c) - P(0,0,c)`` modulo 256, read as a
signed byte. Width ``w[c]`` is the least ``w`` in 0 to 8 for which every
``d`` of channel ``c`` lies in ``[-2^(w-1), 2^(w-1) - 1]``, and 0 when all are
zero. With ``W = w[0] + w[1] + w[2] + w[3]``, the stream holds ``P(0,0)`` in
bits 31:0, ``w[c]`` in bits ``[32+4*c+3 : 32+4*c]``, and then, for each row
``y``, pixel ``x`` and channel ``c`` in that order, the low ``w[c]`` bits of
``d`` at bit ``48 + (8*y + x)*W + w[0] + ... + w[c-1]``. Stream bit ``b`` is
bit ``b mod 256`` of sector ``b / 256``. The tile takes
``ceil((48 + 64*W) / 256)`` sectors, and unused bits are zero.

The encoder chooses plane when the tile fits a plane, else delta when it takes
7 sectors or fewer (``W`` at most 27), else raw. The decoder takes each width
from the stream, whether or not it is the least. A delta tile in memory has
``W`` at most 27; the rows that the decoder gives for a larger ``W`` are not
specified. Decoding a reserved-mode tile gives eight rows of zero.

Slice ports
-----------

``rop_slice`` is placed four times. Every port is a register inside the slice
at one end and a register of the top near the slice's edge at the other. "On
the port in cycle k" means the top's or the slice's port register holds the
value in cycle k.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``, ``rst_n``
     - in
     - core clock; core reset, synchronous, active low
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - scan
   * - ``quad_valid``, ``quad_color[127:0]``, ``quad_coverage[3:0]``,
       ``quad_tile[23:0]``, ``quad_pos[3:0]``, ``quad_state[2:0]``
     - in
     - one quad a cycle at most, always taken
   * - ``quad_ready``
     - out
     - registered; with it low on the port from cycle ``r``, quads may be on
       the quad port in cycles ``r`` to ``r + 3``; after it rises in cycle
       ``r2``, none is there before ``r2 + 4``
   * - ``bs_valid``, ``bs_index[2:0]``, ``bs_ctrl[31:0]``, ``bs_const[31:0]``
     - in
     - blend-state write into the slice's copy
   * - ``miss_valid``, ``miss_line[4:0]``, ``miss_tile[23:0]``, ``miss_surface[1:0]``
     - out
     - miss request, one cycle each, only while the slice holds a request credit
   * - ``miss_credit``
     - in
     - returns one request credit; the slice holds 2 after reset
   * - ``evict_request``
     - out
     - level, raised only when the slice can read a line from the cycle after a grant
   * - ``evict_grant``
     - in
     - one cycle
   * - ``evict_valid``, ``evict_data[255:0]``, ``evict_tile[23:0]``, ``evict_surface[1:0]``
     - out
     - rows 0 to 7 of the victim in eight consecutive cycles, row 0 three
       cycles after the grant is on the port
   * - ``fill_hold``
     - in
     - level; first row no earlier than 7 cycles after it rises on the port,
       and high through the last row
   * - ``fill_valid``, ``fill_line[4:0]``, ``fill_data[255:0]``
     - in
     - rows 0 to 7 of a line in eight consecutive cycles
   * - ``flush_request``
     - in
     - one cycle; write back every dirty line
   * - ``flush_done``
     - out
     - one cycle, when every line dirty at the request has been read out
   * - ``busy``
     - out
     - a quad, miss, replay, fill or eviction is in flight

The rules behind these ports:

* After ``evict_grant`` is on the port in cycle ``g``, ``evict_request`` is
  low from cycle ``g + 1``, and row ``r`` is on ``evict_data`` in cycle
  ``g + 3 + r``.
* A miss request for a tile leaves the slice no earlier than the cycle after
  the last row of any earlier eviction from the slice.
* With ``fill_hold`` rising on the port in cycle ``h`` and row 0 on the port in
  cycle ``k >= h + 7``, the slice issues no replay whose bank write could meet
  a fill row. Rows are written at the closing edge of the cycle after they are
  on the port.
* A quad on the quad port in cycle ``q`` is in the slice's input register
  (S0) in cycle ``q + 1``, and a hit is written at the closing edge of cycle
  ``q + 7`` (S6). So no quad may be on the port in cycles ``k - 6`` to
  ``k + 1`` when row 0 of a fill is on the fill port in cycle ``k``.

Respin (revision B)
-------------------

Revision B changes the slices' quad ready rule and adds one status bit.
Everything else is as above.

Quad ready in the slice
~~~~~~~~~~~~~~~~~~~~~~~

Each slice keeps one entry of its 16-entry miss queue free for a writeback.
In cycle ``c`` the slice counts

``free(c) = 16 - (queue entries in use) - (port quads in S0, S1 and S2)``

and, when it has no replay or eviction to start, its ``quad_ready``
register holds ``free(c) > 6`` in cycle ``c + 1`` (``free(c) > 5`` in
revision A). The slice port rules above are unchanged. From the cycle ``c``
in which ``free(c)`` drops to 6:

==========  ===============================================================
cycle       slice's quad port
==========  ===============================================================
``c``       the ready register loads 0; quad 1 may be on the port
``c + 1``   ``quad_ready`` is low on the port (cycle ``r``); quad 2
``c + 2``   quad 3
``c + 3``   quad 4
``c + 4``   quad 5, the last
==========  ===============================================================

None of quads 1 to 5 is counted in ``free(c)``, so the queue holds at most
15 quads and one entry stays free. With every quad missing and no fill
returned, the queue of an empty slice fills to 15 quads at most (16 in
revision A), and to exactly 15 when the quads come back to back.
``quad_ready`` rises again, on the same condition, in the cycle after
``free(c)`` is 7 or more.

The south port's rules are unchanged: ``quad_ready`` falls when the
distributor's two-beat buffer cannot take another beat, which for quads to
a stalled slice now comes one quad sooner. In the testbench's ``miss_storm``
run, for example, the first stall of slice 1 starts one cycle earlier at the
south port, with one beat of four quads fewer taken before it, and the run
ends 54 cycles sooner.

Fill reject flag
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bit
     - access
     - reset
     - description
   * - ``0x064``
     - ``STATUS``
     - 3, ``FILL_REJECT``
     - RO, W1C
     - 0
     - set when a fill's metadata gives the reserved mode (3)

Bits 0 to 2 of ``STATUS`` are as in revision A, and bits 31:4 read 0.

* Set: with the fill beat of a reserved-mode tile on the north port in
  cycle ``b``, the flag is 1 from cycle ``b + 4``. The tile is still decoded
  into eight rows of zero.
* Read: a read of ``STATUS`` returns the flag as it is in the core cycle
  that ends at the ``ctl_clk`` edge at which ``ctl_rvalid`` rises.
* Clear: a write to ``STATUS`` with ``ctl_wstrb[0]`` set and ``ctl_wdata[3]``
  1 clears the flag at the ``ctl_clk`` edge at which ``ctl_bvalid`` rises, so
  it is 0 in the next core cycle. A reject that sets the flag at that same
  edge (its fill beat in the cycle ``b`` that makes ``b + 3`` end there)
  leaves it 1; one that set it at an earlier edge is cleared. A 0 in bit 3,
  or ``ctl_wstrb[0]`` clear, leaves the flag as it is.
* Reset: a core reset clears the flag, and a control reset alone leaves it.

After a reserved-mode fill, ``STATUS`` therefore reads ``0x8`` at rest until
bit 3 is cleared.
